module clock_enables
  import binner_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic intake_accept,
  input  logic intake_nonempty,
  input  logic front_busy,
  input  logic [BANKS-1:0] landing_occupied,
  input  logic [BANKS-1:0] bank_busy,
  input  logic [BANKS-1:0] drain_busy,
  input  logic writer_busy,
  input  logic ptr_req,
  input  logic frame_clear,
  output logic en_front,
  output logic [BANKS-1:0] en_bank,
  output logic en_writer
);

  // Reset opens every gate because the gated logic must see the reset edges.
  always_ff @(posedge clk) begin
    if (rst) begin
      en_front <= 1'b1;
      en_bank <= '1;
      en_writer <= 1'b1;
    end else begin
      en_front <= intake_accept | intake_nonempty | front_busy | frame_clear;
      en_bank <= landing_occupied | bank_busy | {BANKS{frame_clear}};
      en_writer <= (|drain_busy) | writer_busy | ptr_req | frame_clear;
    end
  end

endmodule
