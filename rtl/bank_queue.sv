module bank_queue
  import binner_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] write,
  input  queue_entry_t [1:0] write_data,
  output logic [1:0] space,
  output logic out_valid,
  output queue_entry_t out_data,
  input  logic landing_ready,
  output logic nonempty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(DEPTH - 1);

  queue_entry_t [DEPTH-1:0] slots;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [1:0] space_q;

  // pointer steps with wrap
  logic [POINTER_WIDTH-1:0] write_plus_one;
  logic [POINTER_WIDTH-1:0] write_plus_two;
  logic [POINTER_WIDTH-1:0] read_plus_one;

  assign write_plus_one = (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
  assign write_plus_two = (write_plus_one == LAST_SLOT) ? '0 : write_plus_one + 1'b1;
  assign read_plus_one = (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;

  // read side
  logic pop;

  assign nonempty = (count != '0);
  assign pop = nonempty & landing_ready;
  assign out_valid = pop;
  assign out_data = slots[read_pointer];

  // slot selects, port 1 only together with port 0
  logic write_both;
  logic [DEPTH-1:0] load_first;
  logic [DEPTH-1:0] load_second;
  logic [DEPTH-1:0] keep;

  assign write_both = write[0] & write[1];

  for (genvar j = 0; j < DEPTH; j++) begin : g_slot
    assign load_first[j] = write[0] & (write_pointer == POINTER_WIDTH'(j));
    assign load_second[j] = write_both & (write_plus_one == POINTER_WIDTH'(j));
    assign keep[j] = ~load_first[j] & ~load_second[j];
  end

  // storage
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      slots[j] <= (write_data[0] & {QUEUE_WIDTH{load_first[j]}})
                | (write_data[1] & {QUEUE_WIDTH{load_second[j]}})
                | (slots[j] & {QUEUE_WIDTH{keep[j]}});
    end
  end

  // space after this edge
  function automatic logic [1:0] space_for(input logic [COUNT_WIDTH-1:0] occupancy);
    if (occupancy <= COUNT_WIDTH'(DEPTH - 2)) begin
      return 2'd2;
    end else if (occupancy == COUNT_WIDTH'(DEPTH - 1)) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  logic [COUNT_WIDTH-1:0] count_after_pop;
  logic [3:0][COUNT_WIDTH-1:0] count_option;
  logic [3:0][1:0] space_option;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [1:0] space_next;

  // The space for each write combination is prepared from the count, so the late write
  // strobes from the crossbar only select among the results.
  assign count_after_pop = count - COUNT_WIDTH'(pop);
  assign count_option[0] = count_after_pop;
  assign count_option[1] = count_after_pop + COUNT_WIDTH'(1);
  assign count_option[2] = count_after_pop;
  assign count_option[3] = count_after_pop + COUNT_WIDTH'(2);

  for (genvar n = 0; n < 4; n++) begin : g_option
    assign space_option[n] = space_for(count_option[n]);
  end

  assign count_next = count_option[write];
  assign space_next = space_option[write];

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space_q <= 2'd2;
    end else begin
      if (write_both) begin
        write_pointer <= write_plus_two;
      end else if (write[0]) begin
        write_pointer <= write_plus_one;
      end
      if (pop) begin
        read_pointer <= read_plus_one;
      end
      count <= count_next;
      space_q <= space_next;
    end
  end

  assign space = space_q;

endmodule
