module block_writer
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // drain links
  input  logic [BANKS-1:0] drain_valid,
  input  logic [BANKS-1:0][BUFFER_WIDTH-1:0] drain_buffer,
  input  logic [BANKS-1:0][1:0] drain_word,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0] drain_data,
  input  logic [BANKS-1:0][BIN_WIDTH-1:0] drain_bin,
  // the started bit of the bin decides a first block, so the bank's flag is not needed
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BANKS-1:0] drain_first,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [BANKS-1:0] drain_link,
  output logic [BANKS-1:0][BUFFERS-1:0] buffer_free,
  input  logic [BANKS-1:0] bank_flushed,

  // frame control
  input  logic frame_clear,
  // list_base is aligned to 1 KB, so its low bits are zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_WIDTH-1:0] list_base,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [CHUNK_WIDTH-1:0] list_limit,

  // l2 write master
  output logic l2_awvalid,
  input  logic l2_awready,
  output logic [ADDR_WIDTH-1:0] l2_awaddr,
  output logic l2_wvalid,
  input  logic l2_wready,
  output logic [BLOCK_WIDTH-1:0] l2_wdata,
  input  logic l2_bvalid,
  output logic l2_bready,
  input  logic [1:0] l2_bresp,

  // status
  output logic frame_done,
  output logic overflow,
  output logic l2_error,
  output logic [CHUNK_WIDTH-1:0] chunks_used,

  // pointer window
  input  logic ptr_req,
  input  logic ptr_sel,
  input  logic [7:0] ptr_bin,
  output logic ptr_ack,
  output logic [31:0] ptr_data,

  output logic busy
);

  // buffer writes, with the head table on bank 0
  logic [BANKS-1:0] write_valid;
  logic [BANKS-1:0][BUFFER_WIDTH-1:0] write_buffer;
  logic [BANKS-1:0][1:0] write_word;
  logic [BANKS-1:0][WORD_WIDTH-1:0] write_data;
  logic [BANKS-1:0][BIN_WIDTH-1:0] write_bin;
  logic [BANKS-1:0] write_link;

  // buffers to pipeline
  logic [BANKS-1:0] pointer_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0] pointer_bin;
  logic [BANKS-1:0] pointer_link;
  logic [BANKS-1:0][BUFFER_WIDTH-1:0] pointer_buffer;
  logic [BANKS-1:0] pointer_grant;
  logic [ENTRY_WIDTH-1:0] link_entry;
  logic index_valid;
  logic [BLOCK_ID_WIDTH-1:0] index_id;
  logic [INDEX_WIDTH-1:0] index_value;
  logic buffers_empty;
  logic pipeline_busy;

  // buffers to write master
  logic [BANKS-1:0] output_valid;
  logic [BANKS-1:0][BUFFER_WIDTH-1:0] output_buffer;
  logic [SLOTS-1:0] output_select;
  logic output_take;
  logic [INDEX_WIDTH-1:0] output_index;
  logic [SLOTS-1:0] read_select;
  logic [BLOCK_WIDTH-1:0] read_data;
  logic release_valid;
  logic [SLOTS-1:0] release_select;
  logic master_idle;
  logic master_busy;

  // pointer macros
  logic tail_read_enable;
  logic [6:0] tail_read_address;
  logic [WORD_WIDTH-1:0] tail_read_data;
  logic tail_write_enable;
  logic [6:0] tail_write_address;
  logic [WORD_WIDTH-1:0] tail_write_data;
  logic [WORD_WIDTH-1:0] tail_write_mask;
  logic head_read_enable;
  logic [6:0] head_read_address;
  logic [WORD_WIDTH-1:0] head_read_data;
  logic head_write_enable;
  logic [6:0] head_write_address;
  logic [WORD_WIDTH-1:0] head_write_data;
  logic [WORD_WIDTH-1:0] head_write_mask;

  // frame end and pointer window
  logic [255:0] started;
  logic table_mode;
  logic table_valid;
  logic [BUFFER_WIDTH-1:0] table_buffer;
  logic [1:0] table_word;
  logic [WORD_WIDTH-1:0] table_data;
  logic [BIN_WIDTH-1:0] table_bin;
  logic window_tail_read;
  logic [6:0] window_word;
  logic pipeline_idle;
  logic writer_idle;
  logic table_busy;

  // The head table is written after every bank has flushed, so bank 0's link is free then.
  always_comb begin
    write_valid = drain_valid;
    write_buffer = drain_buffer;
    write_word = drain_word;
    write_data = drain_data;
    write_bin = drain_bin;
    write_link = drain_link;
    if (table_valid) begin
      write_valid[0] = 1'b1;
      write_buffer[0] = table_buffer;
      write_word[0] = table_word;
      write_data[0] = table_data;
      write_bin[0] = table_bin;
      write_link[0] = 1'b0;
    end
  end

  assembly_buffers u_buffers (
    .clk           (clk),
    .rst           (rst),
    .frame_clear   (frame_clear),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_bin     (write_bin),
    .write_link    (write_link),
    .buffer_free   (buffer_free),
    .pointer_valid (pointer_valid),
    .pointer_bin   (pointer_bin),
    .pointer_link  (pointer_link),
    .pointer_buffer(pointer_buffer),
    .pointer_grant (pointer_grant),
    .link_entry    (link_entry),
    .index_valid   (index_valid),
    .index_id      (index_id),
    .index_value   (index_value),
    .output_valid  (output_valid),
    .output_buffer (output_buffer),
    .output_select (output_select),
    .output_take   (output_take),
    .output_index  (output_index),
    .read_select   (read_select),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_select(release_select),
    .empty         (buffers_empty)
  );

  pointer_pipeline u_pipeline (
    .clk               (clk),
    .rst               (rst),
    .frame_clear       (frame_clear),
    .table_mode        (table_mode),
    .list_limit        (list_limit),
    .candidate_valid   (pointer_valid),
    .candidate_bin     (pointer_bin),
    .candidate_link    (pointer_link),
    .candidate_buffer  (pointer_buffer),
    .grant             (pointer_grant),
    .link_entry        (link_entry),
    .started           (started),
    .chunks_used       (chunks_used),
    .overflow          (overflow),
    .tail_read_enable  (tail_read_enable),
    .tail_read_address (tail_read_address),
    .tail_read_data    (tail_read_data),
    .tail_write_enable (tail_write_enable),
    .tail_write_address(tail_write_address),
    .tail_write_data   (tail_write_data),
    .tail_write_mask   (tail_write_mask),
    .head_write_enable (head_write_enable),
    .head_write_address(head_write_address),
    .head_write_data   (head_write_data),
    .head_write_mask   (head_write_mask),
    .window_tail_read  (window_tail_read),
    .window_word       (window_word),
    .index_valid       (index_valid),
    .index_id          (index_id),
    .index_value       (index_value),
    .busy              (pipeline_busy)
  );

  l2_master u_master (
    .clk           (clk),
    .rst           (rst),
    .list_base     (list_base[ADDR_WIDTH-1:5]),
    .output_valid  (output_valid),
    .output_buffer (output_buffer),
    .output_select (output_select),
    .output_take   (output_take),
    .output_index  (output_index),
    .read_select   (read_select),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_select(release_select),
    .l2_awvalid    (l2_awvalid),
    .l2_awready    (l2_awready),
    .l2_awaddr     (l2_awaddr),
    .l2_wvalid     (l2_wvalid),
    .l2_wready     (l2_wready),
    .l2_wdata      (l2_wdata),
    .l2_bvalid     (l2_bvalid),
    .l2_bready     (l2_bready),
    .l2_bresp      (l2_bresp),
    .l2_error      (l2_error),
    .idle          (master_idle),
    .busy          (master_busy)
  );

  assign pipeline_idle = buffers_empty && !pipeline_busy;
  assign writer_idle = pipeline_idle && master_idle;

  head_table u_table (
    .clk              (clk),
    .rst              (rst),
    .frame_clear      (frame_clear),
    .bank_flushed     (bank_flushed),
    .pipeline_idle    (pipeline_idle),
    .writer_idle      (writer_idle),
    .started          (started),
    .buffer_free      (buffer_free[0]),
    .head_read_enable (head_read_enable),
    .head_read_address(head_read_address),
    .head_read_data   (head_read_data),
    .tail_read_data   (tail_read_data),
    .window_tail_read (window_tail_read),
    .window_word      (window_word),
    .table_mode       (table_mode),
    .table_valid      (table_valid),
    .table_buffer     (table_buffer),
    .table_word       (table_word),
    .table_data       (table_data),
    .table_bin        (table_bin),
    .ptr_req          (ptr_req),
    .ptr_sel          (ptr_sel),
    .ptr_bin          (ptr_bin),
    .ptr_ack          (ptr_ack),
    .ptr_data         (ptr_data),
    .frame_done       (frame_done),
    .busy             (table_busy)
  );

  // pointer macros
  bank_ram u_head_ram (
    .clk         (clk),
    .read_enable (head_read_enable),
    .read_addr   (head_read_address),
    .read_data   (head_read_data),
    .write_enable(head_write_enable),
    .write_addr  (head_write_address),
    .write_data  (head_write_data),
    .write_mask  (head_write_mask)
  );

  bank_ram u_tail_ram (
    .clk         (clk),
    .read_enable (tail_read_enable),
    .read_addr   (tail_read_address),
    .read_data   (tail_read_data),
    .write_enable(tail_write_enable),
    .write_addr  (tail_write_address),
    .write_data  (tail_write_data),
    .write_mask  (tail_write_mask)
  );

  assign busy = !buffers_empty || pipeline_busy || master_busy || table_busy;

endmodule
