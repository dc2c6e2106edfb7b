module l2_master
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [ADDR_WIDTH-1:5] list_base,

  // oldest complete block of each bank with its index
  input  logic [BANKS-1:0] output_valid,
  input  logic [BANKS-1:0] output_buffer,
  output logic [15:0] output_select,
  output logic output_take,
  input  logic [INDEX_WIDTH-1:0] output_index,

  // block copied out of its buffer
  output logic [15:0] read_select,
  input  logic [BLOCK_WIDTH-1:0] read_data,
  output logic release_valid,

  // AXI4 write master
  output logic l2_awvalid,
  input  logic l2_awready,
  output logic [ADDR_WIDTH-1:0] l2_awaddr,
  output logic l2_wvalid,
  input  logic l2_wready,
  output logic [BLOCK_WIDTH-1:0] l2_wdata,
  input  logic l2_bvalid,
  output logic l2_bready,
  input  logic [1:0] l2_bresp,
  output logic l2_error,

  output logic idle,
  output logic busy
);

  // next block
  logic [BANKS-1:0] output_grant;
  logic next_valid;
  logic next_keep;
  logic [INDEX_WIDTH-1:0] next_index;
  logic [ADDR_WIDTH-1:5] next_address;

  // output registers
  logic address_valid;
  logic data_valid;
  logic [ADDR_WIDTH-1:5] address;
  logic [BLOCK_WIDTH-1:0] data;
  logic output_ready;
  logic address_open;
  logic data_open;
  logic output_load;
  logic address_keep;
  logic data_keep;
  logic [6:0] outstanding;
  logic response;

  // Round robin between the banks' oldest complete blocks. The grant comes from flops, and the
  // take that the readies decide only loads it.
  bank_arbiter u_arbiter (
    .clk    (clk),
    .rst    (rst),
    .advance(output_take),
    .request(output_valid),
    .grant  (output_grant)
  );

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      output_select[2 * k] = output_grant[k] && !output_buffer[k];
      output_select[2 * k + 1] = output_grant[k] && output_buffer[k];
    end
  end

  assign output_take = (|output_valid) && (!next_valid || output_load);

  // The next and output registers are cleared when they are taken and loaded by OR, so that a
  // bit needs one AND-OR gate rather than a hold multiplexer. The next register holds the
  // buffer selection in flops, so that the wide selection has a cycle of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= output_take || (next_valid && !output_load);
    end
  end

  assign next_keep = !(rst || output_load);

  always_ff @(posedge clk) begin
    read_select <= (read_select & {16{next_keep}}) | (output_select & {16{output_take}});
    next_index <= (next_index & {INDEX_WIDTH{next_keep}}) | (output_index & {INDEX_WIDTH{output_take}});
  end

  // The readies drive the load enables of the output registers in the same cycle, so a beat
  // is presented once and the next one follows at once. The terms from flops are gathered
  // first, so that a ready passes two gates before the enable trees.
  assign output_ready = next_valid && !outstanding[6];
  assign address_open = l2_awready || !address_valid;
  assign data_open = l2_wready || !data_valid;
  assign output_load = output_ready && address_open && data_open;
  assign release_valid = output_load;

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      address_valid <= output_load || (address_valid && !l2_awready);
      data_valid <= output_load || (data_valid && !l2_wready);
    end
  end

  assign next_address = list_base + (ADDR_WIDTH - 5)'(next_index);
  assign address_keep = !(rst || (address_valid && l2_awready));
  assign data_keep = !(rst || (data_valid && l2_wready));

  always_ff @(posedge clk) begin
    address <= (address & {(ADDR_WIDTH - 5){address_keep}})
             | (next_address & {(ADDR_WIDTH - 5){output_load}});
    data <= (data & {BLOCK_WIDTH{data_keep}}) | (read_data & {BLOCK_WIDTH{output_load}});
  end

  // A write counts from the load of its address beat, so a beat waiting for l2_awready also
  // holds its place among the 64.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      response <= 1'b0;
      l2_error <= 1'b0;
    end else begin
      outstanding <= outstanding + 7'(output_load) - 7'(response);
      response <= l2_bvalid;
      l2_error <= l2_bvalid && l2_bresp != 2'b00;
    end
  end

  // The valid flops clear only at the first gated edge of a reset, so the reset masks them from
  // its first cycle. The response channel is always ready outside reset.
  assign l2_awvalid = address_valid && !rst;
  assign l2_wvalid = data_valid && !rst;
  assign l2_bready = !rst;
  assign l2_awaddr = {address, 5'd0};
  assign l2_wdata = data;

  assign idle = !next_valid && outstanding == '0;
  assign busy = !idle || address_valid || data_valid || response || l2_error;

endmodule
