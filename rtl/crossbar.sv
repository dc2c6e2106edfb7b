module crossbar
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic window_valid,
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][ENTRY_WIDTH-1:0] lane_entry,
  input  logic [LANES-1:0][2:0] lane_bank,
  input  logic [LANES-1:0][BIN_WIDTH-1:0] lane_bin,
  output logic hold,
  output logic [BANKS-1:0][1:0] queue_write,
  output queue_entry_t [BANKS-1:0][1:0] queue_data,
  input  logic [BANKS-1:0][1:0] queue_space,
  output logic busy
);

  logic hold_q;
  logic [LANES-1:0] skid_valid;
  logic [LANES-1:0][2:0] skid_bank;
  queue_entry_t [LANES-1:0] skid_data;

  // source lanes
  logic [LANES-1:0] source_valid;
  logic [LANES-1:0][2:0] source_bank;
  queue_entry_t [LANES-1:0] source_data;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (hold_q) begin
        source_valid[i] = skid_valid[i];
        source_bank[i] = skid_bank[i];
        source_data[i] = skid_data[i];
      end else begin
        source_valid[i] = window_valid & lane_valid[i];
        source_bank[i] = lane_bank[i];
        source_data[i] = {lane_bin[i], lane_entry[i]};
      end
    end
  end

  // requests by bank
  logic [BANKS-1:0][LANES-1:0] request;

  for (genvar k = 0; k < BANKS; k++) begin : g_request
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign request[k][i] = source_valid[i] & (source_bank[i] == 3'(k));
    end
  end

  // concentrators
  logic [BANKS-1:0][LANES-1:0] grant;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    concentrator u_concentrator (
      .request   (request[k]),
      .lane_data (source_data),
      .space     (queue_space[k]),
      .grant     (grant[k]),
      .write     (queue_write[k]),
      .write_data(queue_data[k])
    );
  end

  // refused lanes
  logic [LANES-1:0] granted;
  logic [LANES-1:0] refused;

  always_comb begin
    granted = '0;
    for (int k = 0; k < BANKS; k++) begin
      granted = granted | grant[k];
    end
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
    skid_bank <= source_bank;
    skid_data <= source_data;
  end

  // hold is set exactly while a skid lane is valid
  assign hold = hold_q;
  assign busy = hold_q;

endmodule
