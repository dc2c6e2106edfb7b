module intake (
  input  logic clk,
  input  logic rst,
  input  logic frame_open,
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  input  logic desc_last,
  input  logic front_on,
  output logic accept,
  output logic accept_last,
  output logic nonempty,
  output logic head_valid,
  output logic [127:0] head_data,
  output logic head_last,
  input  logic coder_ready
);

  logic ready;
  logic head_full;
  logic spare_full;
  logic [127:0] spare_data;
  logic spare_last;
  logic pop;
  logic head_full_next;
  logic spare_full_next;

  // handshakes
  // The ready flop clears only at the first edge of a reset, so the reset itself masks it
  // to keep the port from accepting in that first cycle.
  assign desc_ready = ready & ~rst;
  assign accept = desc_valid & desc_ready;
  assign accept_last = accept & desc_last;

  // the coder captures only at an edge that its gate passes
  assign pop = head_full & coder_ready & front_on;

  // occupancy
  assign head_full_next = accept | spare_full | (head_full & ~pop);
  assign spare_full_next = ~pop & (spare_full | (head_full & accept));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      spare_full <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_full <= head_full_next;
      spare_full <= spare_full_next;
      ready <= frame_open & ~spare_full_next & ~accept_last;
    end
  end

  // skid data
  always_ff @(posedge clk) begin
    if (spare_full & pop) begin
      head_data <= spare_data;
      head_last <= spare_last;
    end else if (accept & (~head_full | pop)) begin
      head_data <= desc_data;
      head_last <= desc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & head_full & ~pop) begin
      spare_data <= desc_data;
      spare_last <= desc_last;
    end
  end

  assign head_valid = head_full;
  assign nonempty = head_full;

endmodule
