module landing_buffer
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  queue_entry_t push_data,
  output logic ready,
  output logic head_valid,
  output queue_entry_t head_data,
  input  logic pop,
  output logic nonempty,
  output logic occupied
);

  logic head_valid_q;
  logic tail_valid_q;
  logic ready_q;
  queue_entry_t head_q;
  queue_entry_t tail_q;

  // next occupancy
  logic take;
  logic head_from_push;
  logic head_from_tail;
  logic tail_from_push;
  logic head_valid_next;
  logic tail_valid_next;

  assign take = pop & head_valid_q;
  assign head_from_tail = take & tail_valid_q;
  assign head_from_push = push & (take ? ~tail_valid_q : ~head_valid_q);
  assign tail_from_push = push & (take ? tail_valid_q : head_valid_q & ~tail_valid_q);
  assign head_valid_next = take ? (tail_valid_q | push) : (head_valid_q | push);
  assign tail_valid_next = take ? (tail_valid_q & push) : (tail_valid_q | (head_valid_q & push));

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      // Ready looks at the occupancy after this edge, so two slots carry one entry a cycle.
      ready_q <= ~(head_valid_next & tail_valid_next);
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_q <= tail_q;
    end else if (head_from_push) begin
      head_q <= push_data;
    end
    if (tail_from_push) begin
      tail_q <= push_data;
    end
  end

  assign ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_data = head_q;
  assign nonempty = head_valid_q;
  assign occupied = head_valid_q | push;

endmodule
