module bin_walker
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  coded_t in_coded,
  output logic in_take,
  output logic window_valid,
  output logic [LANES-1:0] lane_valid,
  output logic [1:0][ENTRY_WIDTH-1:0] group_entry,
  output logic [LANES-1:0][BIN_WIDTH-1:0] lane_bin,
  input  logic hold,
  output logic busy
);

  // one window stream over a bin box, positioned at its next window
  typedef struct packed {
    logic on;
    logic [1:0] kind;
    logic [3:0] x_start;
    logic [3:0] x_end;
    logic [3:0] y_end;
    logic [3:0] x;
    logic [3:0] y;
  } stream_t;

  stream_t [1:0] stream_q;
  logic [21:0] prim_q;
  logic [3:0] first_layer_q;
  logic [3:0] last_layer_q;
  logic [15:0] mask_q;
  logic scattered_q;
  logic frame_end_q;
  logic flush_pending;

  logic walking;
  logic advance;
  logic load;
  logic use_flush;
  logic skip_view0;
  stream_t [1:0] coded_stream;
  logic [3:0] coded_first_layer;
  logic [3:0] coded_last_layer;

  stream_t [1:0] current;
  logic [21:0] prim;
  logic [3:0] first_layer;
  logic [3:0] last_layer;
  logic [15:0] mask;
  logic scattered;
  logic frame_end;

  stream_t [1:0] window;
  logic [1:0][3:0] x_room;
  logic [1:0][3:0] y_room;
  logic [1:0][ENTRY_WIDTH-1:0] view_entry;
  logic [ENTRY_WIDTH-1:0] escape_entry;

  logic [LANES-1:0] valid_next;
  logic [1:0][ENTRY_WIDTH-1:0] entry_next;
  logic [LANES-1:0][BIN_WIDTH-1:0] bin_next;

  stream_t [1:0] stepped;
  stream_t [1:0] stream_next;

  // sequencing
  assign walking = stream_q[0].on | stream_q[1].on;
  assign advance = ~window_valid | ~hold;
  assign use_flush = ~walking & flush_pending;
  assign in_take = advance & ~walking & ~flush_pending & in_valid;
  assign load = advance & (walking | flush_pending | in_valid);
  assign busy = window_valid | walking | flush_pending;

  // streams of a new primitive
  // A scattered walk issues one view a cycle, so view 1 waits in stream 1 behind view 0
  // and moves up when view 0 is done. A coincident primitive walks view 0's box alone.
  assign skip_view0 = in_coded.scattered & ~in_coded.coincide & ~in_coded.view_on[0];

  always_comb begin
    coded_stream[0].on = skip_view0 ? in_coded.view_on[1] : in_coded.view_on[0];
    coded_stream[0].kind = in_coded.coincide ? KIND_BOTH : (skip_view0 ? KIND_VIEW1 : KIND_VIEW0);
    coded_stream[0].x_start = skip_view0 ? in_coded.bin_x0[1] : in_coded.bin_x0[0];
    coded_stream[0].x_end = skip_view0 ? in_coded.bin_x1[1] : in_coded.bin_x1[0];
    coded_stream[0].y_end = skip_view0 ? in_coded.bin_y1[1] : in_coded.bin_y1[0];
    coded_stream[0].x = skip_view0 ? in_coded.bin_x0[1] : in_coded.bin_x0[0];
    coded_stream[0].y = skip_view0 ? in_coded.bin_y0[1] : in_coded.bin_y0[0];

    coded_stream[1].on = in_coded.view_on[1] & ~in_coded.coincide & ~skip_view0;
    coded_stream[1].kind = KIND_VIEW1;
    coded_stream[1].x_start = in_coded.bin_x0[1];
    coded_stream[1].x_end = in_coded.bin_x1[1];
    coded_stream[1].y_end = in_coded.bin_y1[1];
    coded_stream[1].x = in_coded.bin_x0[1];
    coded_stream[1].y = in_coded.bin_y0[1];
  end

  // a scattered entry carries the full layer range
  assign coded_first_layer = in_coded.scattered ? 4'd0 : in_coded.first_layer;
  assign coded_last_layer = in_coded.scattered ? 4'd15 : in_coded.last_layer;

  // window source
  // The flush window is a 4x2 window at bin (0, 0) whose entries are all END, so lane k
  // reaches bank k with bin 0 through the ordinary lane arithmetic.
  always_comb begin
    if (walking) begin
      current = stream_q;
      prim = prim_q;
      first_layer = first_layer_q;
      last_layer = last_layer_q;
      mask = mask_q;
      scattered = scattered_q;
      frame_end = frame_end_q;
    end else if (use_flush) begin
      current = '0;
      current[0].on = 1'b1;
      current[0].kind = KIND_CONTROL;
      current[0].x_end = 4'd3;
      current[0].y_end = 4'd1;
      prim = '0;
      first_layer = '0;
      last_layer = '0;
      mask = '0;
      scattered = 1'b0;
      frame_end = 1'b0;
    end else begin
      current = coded_stream;
      prim = in_coded.prim;
      first_layer = coded_first_layer;
      last_layer = coded_last_layer;
      mask = in_coded.mask;
      scattered = in_coded.scattered;
      frame_end = in_coded.last;
    end
  end

  // windows on the lanes
  // A scattered window puts its one view's bins on both lane groups, the ESCAPE below.
  assign window[0] = current[0];
  assign window[1] = scattered ? current[0] : current[1];

  // next window of each stream in raster order
  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign x_room[s] = window[s].x_end - window[s].x;
    assign y_room[s] = window[s].y_end - window[s].y;

    assign view_entry[s] = {current[s].kind, first_layer, last_layer, prim};

    always_comb begin
      stepped[s] = window[s];
      if (x_room[s] >= 4'd4) begin
        stepped[s].x = window[s].x + 4'd4;
      end else begin
        stepped[s].x = window[s].x_start;
        stepped[s].y = window[s].y + 4'd2;
        stepped[s].on = window[s].on & (y_room[s] >= 4'd2);
      end
    end
  end

  // next stream state
  always_comb begin
    if (~scattered) begin
      stream_next = stepped;
    end else if (stepped[0].on) begin
      stream_next[0] = stepped[0];
      stream_next[1] = current[1];
    end else begin
      stream_next[0] = current[1];
      stream_next[1] = current[1];
      stream_next[1].on = 1'b0;
    end
  end

  assign escape_entry = ENTRY_ESCAPE | {16'd0, mask};

  // lanes by bank
  // Lane 8 s + k carries window s's bin in bank k. The window covers that bin at column
  // (k mod 4 - x) mod 4 and row (k div 4 - y) mod 2 from its anchor, because the bank map
  // places every bank exactly once in a 4 x 2 window.
  for (genvar s = 0; s < 2; s++) begin : g_group
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      localparam int LANE = s * BANKS + k;
      logic [1:0] dx;
      logic dy;
      logic [3:0] x;
      logic [3:0] y;

      assign dx = 2'(k % 4) - window[s].x[1:0];
      assign dy = 1'(k / 4) ^ window[s].y[0];
      assign x = window[s].x + 4'(dx);
      assign y = window[s].y + 4'(dy);
      assign valid_next[LANE] = window[s].on & (x_room[s] >= 4'(dx)) & (~dy | (y_room[s] != 4'd0));
      assign bin_next[LANE] = {y[3:1], x[3:2]};
    end
  end

  assign entry_next[0] = scattered ? escape_entry : view_entry[0];
  assign entry_next[1] = scattered ? view_entry[0] : view_entry[1];

  // walk state
  always_ff @(posedge clk) begin
    if (load) begin
      stream_q <= stream_next;
      flush_pending <= frame_end;
    end
    if (rst) begin
      stream_q[0].on <= 1'b0;
      stream_q[1].on <= 1'b0;
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      prim_q <= in_coded.prim;
      first_layer_q <= coded_first_layer;
      last_layer_q <= coded_last_layer;
      mask_q <= in_coded.mask;
      scattered_q <= in_coded.scattered;
      frame_end_q <= in_coded.last;
    end
  end

  // window register
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      lane_valid <= '0;
    end else if (advance) begin
      window_valid <= load;
      lane_valid <= load ? valid_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      group_entry <= entry_next;
      lane_bin <= bin_next;
    end
  end

endmodule
