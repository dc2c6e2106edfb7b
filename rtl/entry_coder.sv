module entry_coder
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [127:0] in_data,
  input  logic in_last,
  output logic in_ready,
  output logic out_valid,
  output coded_t out_coded,
  input  logic out_take
);

  logic [15:0] mask;
  logic [1:0][43:0] box;
  logic [1:0] visible;
  logic [15:0] rise;
  logic [3:0] first_layer;
  logic [3:0] last_layer;
  logic [1:0] view_on;
  logic [1:0][3:0] bin_x0;
  logic [1:0][3:0] bin_y0;
  logic [1:0][3:0] bin_x1;
  logic [1:0][3:0] bin_y1;
  logic same_box;
  coded_t coded;

  // descriptor fields
  assign mask = in_data[125:110];
  assign box[0] = in_data[65:22];
  assign box[1] = in_data[109:66];
  assign visible = in_data[127:126];

  // views and bin boxes
  for (genvar v = 0; v < 2; v++) begin : g_view
    assign view_on[v] = visible[v] & (box[v][10:0] <= box[v][32:22]) & (box[v][21:11] <= box[v][43:33]) & (|mask);
    assign bin_x0[v] = box[v][10:7];
    assign bin_y0[v] = box[v][21:18];
    assign bin_x1[v] = box[v][32:29];
    assign bin_y1[v] = box[v][43:40];
  end

  assign same_box = (bin_x0[0] == bin_x0[1]) & (bin_y0[0] == bin_y0[1]) & (bin_x1[0] == bin_x1[1]) & (bin_y1[0] == bin_y1[1]);

  // layer range
  always_comb begin
    first_layer = '0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        first_layer = 4'(i);
      end
    end
  end

  always_comb begin
    last_layer = '0;
    for (int i = 0; i < 16; i++) begin
      if (mask[i]) begin
        last_layer = 4'(i);
      end
    end
  end

  // a mask with more than one run of ones is scattered
  assign rise = mask & ~{mask[14:0], 1'b0};

  always_comb begin
    coded.last = in_last;
    coded.prim = in_data[21:0];
    coded.view_on = view_on;
    coded.coincide = view_on[0] & view_on[1] & same_box;
    coded.scattered = |(rise & (rise - 16'd1));
    coded.mask = mask;
    coded.first_layer = first_layer;
    coded.last_layer = last_layer;
    coded.bin_x0 = bin_x0;
    coded.bin_y0 = bin_y0;
    coded.bin_x1 = bin_x1;
    coded.bin_y1 = bin_y1;
  end

  // output register
  assign in_ready = ~out_valid | out_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_ready) begin
      out_coded <= coded;
    end
  end

endmodule
