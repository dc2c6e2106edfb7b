module crossbar
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic window_valid,
  input  logic [LANES-1:0] lane_valid,
  input  logic [1:0][ENTRY_WIDTH-1:0] group_entry,
  input  logic [LANES-1:0][BIN_WIDTH-1:0] lane_bin,
  output logic hold,
  output logic [BANKS-1:0][1:0] queue_write,
  output queue_entry_t [BANKS-1:0][1:0] queue_data,
  input  logic [BANKS-1:0][1:0] queue_space,
  output logic busy
);

  logic hold_q;
  logic [LANES-1:0] skid_valid;
  logic [1:0][ENTRY_WIDTH-1:0] skid_entry;
  logic [LANES-1:0][BIN_WIDTH-1:0] skid_bin;

  // source lanes
  logic [LANES-1:0] source_valid;
  logic [1:0][ENTRY_WIDTH-1:0] source_entry;
  logic [LANES-1:0][BIN_WIDTH-1:0] source_bin;

  assign source_valid = hold_q ? skid_valid : lane_valid & {LANES{window_valid}};
  assign source_entry = hold_q ? skid_entry : group_entry;
  assign source_bin = hold_q ? skid_bin : lane_bin;

  // concentrators, lane k and lane 8 + k for bank k
  logic [BANKS-1:0][1:0] grant;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    concentrator u_concentrator (
      .request   ({source_valid[BANKS+k], source_valid[k]}),
      .lane_data ({{source_bin[BANKS+k], source_entry[1]}, {source_bin[k], source_entry[0]}}),
      .space     (queue_space[k]),
      .grant     (grant[k]),
      .write     (queue_write[k]),
      .write_data(queue_data[k])
    );
  end

  // refused lanes
  logic [LANES-1:0] granted;
  logic [LANES-1:0] refused;

  for (genvar k = 0; k < BANKS; k++) begin : g_granted
    assign granted[k] = grant[k][0];
    assign granted[BANKS+k] = grant[k][1];
  end

  assign refused = source_valid & ~granted;

  // skid and hold
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= 1'b0;
      skid_valid <= '0;
    end else begin
      hold_q <= |refused;
      skid_valid <= refused;
    end
  end

  // The skid reloads its own contents while hold is set, so it needs no load enable.
  always_ff @(posedge clk) begin
    skid_entry <= source_entry;
    skid_bin <= source_bin;
  end

  // hold is set exactly while a skid lane is valid
  assign hold = hold_q;
  assign busy = hold_q;

endmodule
