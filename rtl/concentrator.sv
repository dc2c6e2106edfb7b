module concentrator
  import binner_pkg::*;
(
  input  logic [LANES-1:0] request,
  input  queue_entry_t [LANES-1:0] lane_data,
  input  logic [1:0] space,
  output logic [LANES-1:0] grant,
  output logic [1:0] write,
  output queue_entry_t [1:0] write_data
);

  localparam int LEVELS = $clog2(LANES);

  // prefix of requests, at least one and at least two
  logic [LEVELS:0][LANES-1:0] any_prefix;
  logic [LEVELS:0][LANES-1:0] two_prefix;

  assign any_prefix[0] = request;
  assign two_prefix[0] = '0;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int STRIDE = 1 << level;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      if (i >= STRIDE) begin : g_combine
        assign any_prefix[level+1][i] = any_prefix[level][i] | any_prefix[level][i-STRIDE];
        assign two_prefix[level+1][i] = two_prefix[level][i] | two_prefix[level][i-STRIDE]
                                      | (any_prefix[level][i] & any_prefix[level][i-STRIDE]);
      end else begin : g_pass
        assign any_prefix[level+1][i] = any_prefix[level][i];
        assign two_prefix[level+1][i] = two_prefix[level][i];
      end
    end
  end

  // first and second request in lane order
  logic [LANES-1:0] any_before;
  logic [LANES-1:0] two_before;
  logic [LANES-1:0] first;
  logic [LANES-1:0] second;

  assign any_before = {any_prefix[LEVELS][LANES-2:0], 1'b0};
  assign two_before = {two_prefix[LEVELS][LANES-2:0], 1'b0};
  assign first = request & ~any_before;
  assign second = request & any_before & ~two_before;

  // grants against the queue space
  logic space_one;
  logic space_two;

  assign space_one = space[0] | space[1];
  assign space_two = space[1];
  assign grant = (first & {LANES{space_one}}) | (second & {LANES{space_two}});
  assign write[0] = any_prefix[LEVELS][LANES-1] & space_one;
  assign write[1] = two_prefix[LEVELS][LANES-1] & space_two;

  // one-hot and-or selection
  function automatic queue_entry_t select(
    input logic [LANES-1:0] one_hot,
    input queue_entry_t [LANES-1:0] data
  );
    queue_entry_t result;
    result = '0;
    for (int i = 0; i < LANES; i++) begin
      result = result | (data[i] & {QUEUE_WIDTH{one_hot[i]}});
    end
    return result;
  endfunction

  assign write_data[0] = select(first, lane_data);
  assign write_data[1] = select(second, lane_data);

endmodule
