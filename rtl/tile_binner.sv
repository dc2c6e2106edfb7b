module tile_binner
  import binner_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic ctl_clk,
  input  logic rst_n,
  input  logic ctl_rst_n,

  // intake
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  input  logic desc_last,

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

  // control
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_irq,

  // scan
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst;
  logic ctl_rst;

  reset_sync u_rst_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  reset_sync u_rst_ctl (
    .clk      (ctl_clk),
    .rst_n    (ctl_rst_n),
    .scan_mode(scan_mode),
    .rst      (ctl_rst)
  );

  // clock gates
  logic en_front;
  logic en_writer;
  logic [BANKS-1:0] en_bank;
  logic gclk_front;
  logic gclk_writer;
  logic [BANKS-1:0] gclk_bank;

  clock_gate u_gate_front (
    .clk        (clk),
    .enable     (en_front),
    .test_enable(scan_mode),
    .gated_clk  (gclk_front)
  );

  clock_gate u_gate_writer (
    .clk        (clk),
    .enable     (en_writer),
    .test_enable(scan_mode),
    .gated_clk  (gclk_writer)
  );

  for (genvar k = 0; k < BANKS; k++) begin : g_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (en_bank[k]),
      .test_enable(scan_mode),
      .gated_clk  (gclk_bank[k])
    );
  end

  // frame control signals
  logic frame_open;
  logic frame_clear;
  logic [ADDR_WIDTH-1:0] list_base;
  logic [CHUNK_WIDTH-1:0] list_limit;

  // intake to coder
  logic intake_accept;
  logic intake_accept_last;
  logic intake_nonempty;
  logic intake_valid;
  logic [127:0] intake_data;
  logic intake_last;
  logic coder_ready;

  intake u_intake (
    .clk          (clk),
    .rst          (core_rst),
    .frame_open   (frame_open),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .desc_last    (desc_last),
    .front_on     (en_front),
    .accept       (intake_accept),
    .accept_last  (intake_accept_last),
    .nonempty     (intake_nonempty),
    .head_valid   (intake_valid),
    .head_data    (intake_data),
    .head_last    (intake_last),
    .coder_ready  (coder_ready)
  );

  // a descriptor waiting at the port
  logic intake_stall;

  assign intake_stall = desc_valid & ~desc_ready;

  // coder to walker
  logic coded_valid;
  coded_t coded;
  logic walker_take;

  entry_coder u_coder (
    .clk        (gclk_front),
    .rst        (core_rst),
    .in_valid   (intake_valid),
    .in_data    (intake_data),
    .in_last    (intake_last),
    .in_ready   (coder_ready),
    .out_valid  (coded_valid),
    .out_coded  (coded),
    .out_take   (walker_take)
  );

  // walker to crossbar
  logic window_valid;
  logic [LANES-1:0] lane_valid;
  logic [1:0][ENTRY_WIDTH-1:0] group_entry;
  logic [LANES-1:0][BIN_WIDTH-1:0] lane_bin;
  logic crossbar_hold;
  logic walker_busy;

  bin_walker u_walker (
    .clk         (gclk_front),
    .rst         (core_rst),
    .in_valid    (coded_valid),
    .in_coded    (coded),
    .in_take     (walker_take),
    .window_valid(window_valid),
    .lane_valid  (lane_valid),
    .group_entry (group_entry),
    .lane_bin    (lane_bin),
    .hold        (crossbar_hold),
    .busy        (walker_busy)
  );

  // crossbar to queues
  logic [BANKS-1:0][1:0] queue_write;
  queue_entry_t [BANKS-1:0][1:0] queue_data;
  logic [BANKS-1:0][1:0] queue_space;
  logic crossbar_busy;

  crossbar u_crossbar (
    .clk         (gclk_front),
    .rst         (core_rst),
    .window_valid(window_valid),
    .lane_valid  (lane_valid),
    .group_entry (group_entry),
    .lane_bin    (lane_bin),
    .hold        (crossbar_hold),
    .queue_write (queue_write),
    .queue_data  (queue_data),
    .queue_space (queue_space),
    .busy        (crossbar_busy)
  );

  // banks
  logic [BANKS-1:0] queue_nonempty;
  logic [BANKS-1:0] landing_nonempty;
  logic [BANKS-1:0] landing_occupied;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_append;
  logic [BANKS-1:0] bank_flushed;
  logic [BANKS-1:0] drain_busy;
  logic [BANKS-1:0] drain_valid;
  logic [BANKS-1:0][BUFFER_WIDTH-1:0] drain_buffer;
  logic [BANKS-1:0][1:0] drain_word;
  logic [BANKS-1:0][WORD_WIDTH-1:0] drain_data;
  logic [BANKS-1:0][BIN_WIDTH-1:0] drain_bin;
  logic [BANKS-1:0] drain_first;
  logic [BANKS-1:0] drain_link;
  logic [BANKS-1:0][BUFFERS-1:0] buffer_free;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic link_valid;
    queue_entry_t link_data;
    logic landing_ready;
    logic head_valid;
    queue_entry_t head_data;
    logic head_pop;

    bank_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk          (gclk_front),
      .rst          (core_rst),
      .write        (queue_write[k]),
      .write_data   (queue_data[k]),
      .space        (queue_space[k]),
      .out_valid    (link_valid),
      .out_data     (link_data),
      .landing_ready(landing_ready),
      .nonempty     (queue_nonempty[k])
    );

    landing_buffer u_landing (
      .clk       (gclk_front),
      .rst       (core_rst),
      .push      (link_valid),
      .push_data (link_data),
      .ready     (landing_ready),
      .head_valid(head_valid),
      .head_data (head_data),
      .pop       (head_pop),
      .nonempty  (landing_nonempty[k]),
      .occupied  (landing_occupied[k])
    );

    list_bank #(
      .BANK(k)
    ) u_bank (
      .clk         (gclk_bank[k]),
      .rst         (core_rst),
      .bank_on     (en_bank[k]),
      .in_valid    (head_valid),
      .in_data     (head_data),
      .in_pop      (head_pop),
      .buffer_free (buffer_free[k]),
      .drain_valid (drain_valid[k]),
      .drain_buffer(drain_buffer[k]),
      .drain_word  (drain_word[k]),
      .drain_data  (drain_data[k]),
      .drain_bin   (drain_bin[k]),
      .drain_first (drain_first[k]),
      .drain_link  (drain_link[k]),
      .drain_busy  (drain_busy[k]),
      .append      (bank_append[k]),
      .frame_clear (frame_clear),
      .flushed     (bank_flushed[k]),
      .busy        (bank_busy[k])
    );
  end

  // block writer
  logic writer_busy;
  logic frame_done;
  logic overflow;
  logic l2_error;
  logic [CHUNK_WIDTH-1:0] chunks_used;
  logic ptr_req;
  logic ptr_sel;
  logic [7:0] ptr_bin;
  logic ptr_ack;
  logic [31:0] ptr_data;

  block_writer u_writer (
    .clk         (gclk_writer),
    .rst         (core_rst),
    .drain_valid (drain_valid),
    .drain_buffer(drain_buffer),
    .drain_word  (drain_word),
    .drain_data  (drain_data),
    .drain_bin   (drain_bin),
    .drain_first (drain_first),
    .drain_link  (drain_link),
    .buffer_free (buffer_free),
    .bank_flushed(bank_flushed),
    .frame_clear (frame_clear),
    .list_base   (list_base),
    .list_limit  (list_limit),
    .l2_awvalid  (l2_awvalid),
    .l2_awready  (l2_awready),
    .l2_awaddr   (l2_awaddr),
    .l2_wvalid   (l2_wvalid),
    .l2_wready   (l2_wready),
    .l2_wdata    (l2_wdata),
    .l2_bvalid   (l2_bvalid),
    .l2_bready   (l2_bready),
    .l2_bresp    (l2_bresp),
    .frame_done  (frame_done),
    .overflow    (overflow),
    .l2_error    (l2_error),
    .chunks_used (chunks_used),
    .ptr_req     (ptr_req),
    .ptr_sel     (ptr_sel),
    .ptr_bin     (ptr_bin),
    .ptr_ack     (ptr_ack),
    .ptr_data    (ptr_data),
    .busy        (writer_busy)
  );

  // clock enables
  logic front_busy;

  assign front_busy = coded_valid | walker_busy | crossbar_busy | (|queue_nonempty) | (|landing_nonempty);

  clock_enables u_enables (
    .clk             (clk),
    .rst             (core_rst),
    .intake_accept   (intake_accept),
    .intake_nonempty (intake_nonempty),
    .front_busy      (front_busy),
    .landing_occupied(landing_occupied),
    .bank_busy       (bank_busy),
    .drain_busy      (drain_busy),
    .writer_busy     (writer_busy),
    .ptr_req         (ptr_req),
    .frame_clear     (frame_clear),
    .en_front        (en_front),
    .en_bank         (en_bank),
    .en_writer       (en_writer)
  );

  // core control and crossing
  logic start_level;
  logic limit_write_level;
  logic [ADDR_WIDTH-1:0] csr_list_base;
  logic [CHUNK_WIDTH-1:0] csr_list_limit;
  logic csr_ptr_req;
  logic csr_ptr_sel;
  logic [7:0] csr_ptr_bin;
  logic [5:0] status;
  logic [31:0] prim_count;
  logic [31:0] entry_count;
  logic [31:0] stall_cycles;
  logic ev_done;
  logic ev_overflow;
  logic ev_l2_error;

  core_control u_core (
    .clk              (clk),
    .rst              (core_rst),
    .start_level      (start_level),
    .limit_write_level(limit_write_level),
    .csr_list_base    (csr_list_base),
    .csr_list_limit   (csr_list_limit),
    .csr_ptr_req      (csr_ptr_req),
    .csr_ptr_sel      (csr_ptr_sel),
    .csr_ptr_bin      (csr_ptr_bin),
    .intake_accept    (intake_accept),
    .intake_accept_last(intake_accept_last),
    .intake_stall     (intake_stall),
    .bank_append      (bank_append),
    .frame_done       (frame_done),
    .overflow         (overflow),
    .l2_error         (l2_error),
    .frame_open       (frame_open),
    .frame_clear      (frame_clear),
    .list_base        (list_base),
    .list_limit       (list_limit),
    .ptr_req          (ptr_req),
    .ptr_sel          (ptr_sel),
    .ptr_bin          (ptr_bin),
    .status           (status),
    .prim_count       (prim_count),
    .entry_count      (entry_count),
    .stall_cycles     (stall_cycles),
    .ev_done          (ev_done),
    .ev_overflow      (ev_overflow),
    .ev_l2_error      (ev_l2_error)
  );

  // control slave
  csr_slave u_csr (
    .clk              (ctl_clk),
    .rst              (ctl_rst),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_irq          (csr_irq),
    .start_level      (start_level),
    .limit_write_level(limit_write_level),
    .list_base        (csr_list_base),
    .list_limit       (csr_list_limit),
    .ptr_req          (csr_ptr_req),
    .ptr_sel          (csr_ptr_sel),
    .ptr_bin          (csr_ptr_bin),
    .ptr_ack          (ptr_ack),
    .ptr_data         (ptr_data),
    .status           (status),
    .chunks_used      (chunks_used),
    .prim_count       (prim_count),
    .entry_count      (entry_count),
    .stall_cycles     (stall_cycles),
    .ev_done          (ev_done),
    .ev_overflow      (ev_overflow),
    .ev_l2_error      (ev_l2_error)
  );

  // scan outputs until stitched
  assign scan_out = '0;

endmodule
