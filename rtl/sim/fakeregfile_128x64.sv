module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Until the block is reset its flip-flops drive the ports with whatever they hold, and a read
  // there is never used. The check therefore starts at the first edge at which neither port is
  // enabled, which the reset brings.
  logic checking = 1'b0;

  // read data holds while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      checking <= 1'b1;
    end
    // a read and a write of one word in one cycle are never issued
    assert (!(checking && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in));
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // bit mask selects the written bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
