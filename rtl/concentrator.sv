module concentrator
  import binner_pkg::*;
(
  input  logic [1:0] request,
  input  queue_entry_t [1:0] lane_data,
  input  logic [1:0] space,
  output logic [1:0] grant,
  output logic [1:0] write,
  output queue_entry_t [1:0] write_data
);

  // space for one and for two entries
  logic space_one;
  logic space_two;

  assign space_one = space[0] | space[1];
  assign space_two = space[1];

  // lane order, the lower lane first
  assign grant[0] = request[0] & space_one;
  assign grant[1] = request[1] & (request[0] ? space_two : space_one);
  assign write[0] = (request[0] | request[1]) & space_one;
  assign write[1] = request[0] & request[1] & space_two;

  assign write_data[0] = request[0] ? lane_data[0] : lane_data[1];
  assign write_data[1] = lane_data[1];

endmodule
