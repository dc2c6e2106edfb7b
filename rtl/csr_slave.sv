module csr_slave
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic csr_awvalid,
  output logic csr_awready,
  // Address bits [1:0] are not decoded because the strobes select the bytes.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] csr_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] csr_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_irq,
  output logic start_level,
  output logic limit_write_level,
  output logic [ADDR_WIDTH-1:0] list_base,
  output logic [CHUNK_WIDTH-1:0] list_limit,
  output logic ptr_req,
  output logic ptr_sel,
  output logic [7:0] ptr_bin,
  input  logic ptr_ack,
  input  logic [31:0] ptr_data,
  input  logic [5:0] status,
  input  logic [CHUNK_WIDTH-1:0] chunks_used,
  input  logic [31:0] prim_count,
  input  logic [31:0] entry_count,
  input  logic [31:0] stall_cycles,
  input  logic ev_done,
  input  logic ev_overflow,
  input  logic ev_l2_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // register word addresses
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_BASE_LOW = 10'h002;
  localparam logic [9:0] WORD_BASE_HIGH = 10'h003;
  localparam logic [9:0] WORD_LIMIT = 10'h004;
  localparam logic [9:0] WORD_CHUNKS = 10'h005;
  localparam logic [9:0] WORD_PRIMS = 10'h006;
  localparam logic [9:0] WORD_ENTRIES = 10'h007;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h008;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h009;
  localparam logic [9:0] WORD_STALLS = 10'h00A;

  typedef enum logic [2:0] {
    READ_ADDRESS,
    READ_DECODE,
    READ_RELEASE,
    READ_POINTER,
    READ_RESPONSE
  } read_state_t;

  logic core_in_reset;
  logic frame_running;

  logic [21:0] base_low;
  logic [7:0] base_high;
  logic [2:0] irq_enable;
  logic [2:0] irq_status;
  logic [2:0] irq_clear;
  logic start_pending;

  logic aw_held;
  logic w_held;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_execute;
  logic write_start;
  logic start_refused;
  logic pointer_busy;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  (* fsm_encoding = "none" *) read_state_t read_state;
  logic [9:0] read_word;
  logic read_pointer;
  logic [31:0] register_data;

  assign core_in_reset = status[5];
  assign frame_running = status[0] | status[1];

  // write channel
  // AW and W are held separately and may come in either order. The write is
  // executed once both are held, and the next pair waits for the B handshake.
  assign write_execute = aw_held & w_held;
  assign aw_held_next = (aw_held | (csr_awvalid & csr_awready)) & ~write_execute;
  assign w_held_next = (w_held | (csr_wvalid & csr_wready)) & ~write_execute;
  assign bvalid_next = write_execute | (csr_bvalid & ~csr_bready);

  assign write_start = write_execute & (write_word == WORD_CTRL) & write_strobe[0] & write_data[0];
  // a start would clear the started bits under a pointer read still in flight
  assign start_refused = core_in_reset | frame_running | start_pending | pointer_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_bvalid <= 1'b0;
      csr_bresp <= RESP_OKAY;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      csr_bvalid <= bvalid_next;
      csr_awready <= ~aw_held_next & ~bvalid_next;
      csr_wready <= ~w_held_next & ~bvalid_next;
      if (csr_awvalid & csr_awready) begin
        write_word <= csr_awaddr[11:2];
      end
      if (csr_wvalid & csr_wready) begin
        write_data <= csr_wdata;
        write_strobe <= csr_wstrb;
      end
      if (write_execute) begin
        csr_bresp <= (write_start & start_refused) ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      base_low <= '0;
      base_high <= '0;
      list_limit <= '0;
      irq_enable <= '0;
    end else if (write_execute) begin
      if (write_word == WORD_BASE_LOW) begin
        if (write_strobe[1]) begin
          base_low[5:0] <= write_data[15:10];
        end
        if (write_strobe[2]) begin
          base_low[13:6] <= write_data[23:16];
        end
        if (write_strobe[3]) begin
          base_low[21:14] <= write_data[31:24];
        end
      end
      if ((write_word == WORD_BASE_HIGH) & write_strobe[0]) begin
        base_high <= write_data[7:0];
      end
      if (write_word == WORD_LIMIT) begin
        if (write_strobe[0]) begin
          list_limit[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          list_limit[15:8] <= write_data[15:8];
        end
        if (write_strobe[2]) begin
          list_limit[23:16] <= write_data[23:16];
        end
        if (write_strobe[3]) begin
          list_limit[26:24] <= write_data[26:24];
        end
      end
      if ((write_word == WORD_IRQ_ENABLE) & write_strobe[0]) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  assign list_base = {base_high, base_low, 10'b0};

  // start and limit levels
  // A start stays pending until the core shows busy or reset. A second start
  // inside that window is refused rather than lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_level <= 1'b0;
      start_pending <= 1'b0;
      limit_write_level <= 1'b0;
    end else begin
      start_level <= write_start & ~start_refused;
      limit_write_level <= write_execute & (write_word == WORD_LIMIT);
      if (write_start & ~start_refused) begin
        start_pending <= 1'b1;
      end else if (status[1] | core_in_reset) begin
        start_pending <= 1'b0;
      end
    end
  end

  // interrupts
  // A set from an event wins over a clear in the same cycle.
  assign irq_clear = (write_execute & (write_word == WORD_IRQ_STATUS) & write_strobe[0]) ? write_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      csr_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {ev_l2_error, ev_overflow, ev_done};
      csr_irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  always_comb begin
    case (read_word)
      WORD_STATUS: register_data = {26'b0, status};
      WORD_BASE_LOW: register_data = {base_low, 10'b0};
      WORD_BASE_HIGH: register_data = {24'b0, base_high};
      WORD_LIMIT: register_data = {5'b0, list_limit};
      WORD_CHUNKS: register_data = {5'b0, chunks_used};
      WORD_PRIMS: register_data = prim_count;
      WORD_ENTRIES: register_data = entry_count;
      WORD_IRQ_ENABLE: register_data = {29'b0, irq_enable};
      WORD_IRQ_STATUS: register_data = {29'b0, irq_status};
      WORD_STALLS: register_data = stall_cycles;
      default: register_data = '0;
    endcase
  end

  assign pointer_busy = read_pointer & ((read_state == READ_DECODE) | (read_state == READ_RELEASE) | (read_state == READ_POINTER));

  // head window 0x400 to 0x7fc, tail window 0x800 to 0xbfc
  assign read_pointer = (read_word[9:8] == 2'b01) | (read_word[9:8] == 2'b10);

  // The read address holds from its acceptance to the response, so it carries the window
  // select and bin across to the core while the request is raised.
  assign ptr_sel = read_word[9];
  assign ptr_bin = read_word[7:0];

  // read channel
  // A pointer request is raised only after the acknowledge of the previous one
  // has fallen, and it is dropped with SLVERR if the core enters reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_ADDRESS;
      read_word <= '0;
      csr_arready <= 1'b0;
      csr_rvalid <= 1'b0;
      csr_rdata <= '0;
      csr_rresp <= RESP_OKAY;
      ptr_req <= 1'b0;
    end else begin
      case (read_state)
        READ_ADDRESS: begin
          csr_arready <= ~(csr_arvalid & csr_arready);
          if (csr_arvalid & csr_arready) begin
            read_word <= csr_araddr[11:2];
            read_state <= READ_DECODE;
          end
        end
        READ_DECODE: begin
          if (!read_pointer) begin
            csr_rdata <= register_data;
            csr_rresp <= RESP_OKAY;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end else if (core_in_reset | frame_running | start_pending) begin
            csr_rdata <= '0;
            csr_rresp <= RESP_SLVERR;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end else begin
            read_state <= READ_RELEASE;
          end
        end
        READ_RELEASE: begin
          if (core_in_reset) begin
            csr_rdata <= '0;
            csr_rresp <= RESP_SLVERR;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end else if (!ptr_ack) begin
            ptr_req <= 1'b1;
            read_state <= READ_POINTER;
          end
        end
        READ_POINTER: begin
          if (core_in_reset) begin
            ptr_req <= 1'b0;
            csr_rdata <= '0;
            csr_rresp <= RESP_SLVERR;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end else if (ptr_ack) begin
            ptr_req <= 1'b0;
            csr_rdata <= ptr_data;
            csr_rresp <= RESP_OKAY;
            csr_rvalid <= 1'b1;
            read_state <= READ_RESPONSE;
          end
        end
        READ_RESPONSE: begin
          if (csr_rready) begin
            csr_rvalid <= 1'b0;
            csr_arready <= 1'b1;
            read_state <= READ_ADDRESS;
          end
        end
        default: begin
          read_state <= READ_ADDRESS;
        end
      endcase
    end
  end

endmodule
