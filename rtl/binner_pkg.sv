package binner_pkg;

  // sizes
  localparam int LANES = 16;
  localparam int BANKS = 8;
  localparam int BINS_PER_BANK = 32;
  localparam int ENTRY_WIDTH = 32;
  localparam int BIN_WIDTH = 5;
  localparam int QUEUE_WIDTH = ENTRY_WIDTH + BIN_WIDTH;
  localparam int CHUNK_WIDTH = 27;
  localparam int INDEX_WIDTH = 32;
  localparam int ADDR_WIDTH = 40;
  localparam int BLOCK_WIDTH = 256;
  localparam int WORD_WIDTH = 64;
  localparam int MAX_OUTSTANDING = 64;
  localparam int BUFFERS = 3;
  localparam int DRAIN_SLOTS = 8;
  localparam int SPILL_ENTRIES = 8;
  localparam int BUFFER_WIDTH = 2;
  localparam int SLOTS = BANKS * BUFFERS;
  localparam int BLOCK_ID_WIDTH = 3 + BUFFER_WIDTH;

  // entry kinds and control types
  localparam logic [1:0] KIND_CONTROL = 2'b00;
  localparam logic [1:0] KIND_VIEW0 = 2'b01;
  localparam logic [1:0] KIND_VIEW1 = 2'b10;
  localparam logic [1:0] KIND_BOTH = 2'b11;
  localparam logic [31:0] ENTRY_END = 32'h0000_0000;
  localparam logic [31:0] ENTRY_ESCAPE = 32'h1000_0000;
  localparam logic [31:0] ENTRY_LINK = 32'h2000_0000;
  localparam logic [31:0] ENTRY_PAD = 32'h3000_0000;

  // coder output, one primitive
  typedef struct packed {
    logic last;
    logic [21:0] prim;
    logic [1:0] view_on;
    logic coincide;
    logic scattered;
    logic [15:0] mask;
    logic [3:0] first_layer;
    logic [3:0] last_layer;
    logic [1:0][3:0] bin_x0;
    logic [1:0][3:0] bin_y0;
    logic [1:0][3:0] bin_x1;
    logic [1:0][3:0] bin_y1;
  } coded_t;

  // queue entry
  typedef struct packed {
    logic [BIN_WIDTH-1:0] bin;
    logic [ENTRY_WIDTH-1:0] entry;
  } queue_entry_t;

  function automatic logic [2:0] start_slot(input logic [BIN_WIDTH-1:0] bin);
    return 3'(bin[4:2] + {bin[1:0], 1'b0});
  endfunction

endpackage
