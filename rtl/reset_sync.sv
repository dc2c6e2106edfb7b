module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
  end

  // scan holds the domain out of reset
  assign rst = ~sync & ~scan_mode;

endmodule
