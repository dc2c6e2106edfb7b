module axi_monitor #(
  parameter int LIMIT = 64
) (
  input  logic sample,
  input  logic enable,
  input  logic clear,
  input  logic quiet,
  input  logic awvalid,
  input  logic awready,
  input  logic [39:0] awaddr,
  input  logic wvalid,
  input  logic wready,
  input  logic [255:0] wdata,
  input  logic bvalid,
  input  logic bready,
  input  logic [1:0] bresp,
  output int errors,
  output int outstanding,
  output int aw_count,
  output int w_count,
  output int b_count
);

  logic aw_waiting;
  logic w_waiting;
  logic b_waiting;
  logic [39:0] aw_held;
  logic [255:0] w_held;
  logic [1:0] b_held;

  initial begin
    errors = 0;
    outstanding = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    aw_waiting = 0;
    w_waiting = 0;
    b_waiting = 0;
    aw_held = 0;
    w_held = 0;
    b_held = 0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t ns l2 port: %s", $time, text);
    end
  endfunction

  always @(posedge sample) begin

    // idle in reset
    if (enable && quiet && (awvalid || wvalid || bready)) begin
      complain($sformatf("awvalid %b wvalid %b bready %b while the core is in reset", awvalid, wvalid, bready));
    end

    if (clear || !enable) begin
      aw_waiting = 0;
      w_waiting = 0;
      b_waiting = 0;
      if (clear) begin
        outstanding = 0;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
      end
    end else begin

      // valid held and payload stable until ready
      if (aw_waiting && !awvalid) begin
        complain("awvalid fell before awready");
      end
      if (aw_waiting && awvalid && awaddr != aw_held) begin
        complain($sformatf("awaddr changed from %h to %h before awready", aw_held, awaddr));
      end
      if (w_waiting && !wvalid) begin
        complain("wvalid fell before wready");
      end
      if (w_waiting && wvalid && wdata != w_held) begin
        complain("wdata changed before wready");
      end
      if (b_waiting && (!bvalid || bresp != b_held)) begin
        complain("bvalid fell or bresp changed before bready");
      end

      // fixed values
      if (awvalid && awaddr[4:0] != 0) begin
        complain($sformatf("awaddr %h is not a 32-byte block address", awaddr));
      end

      // counts after this edge
      if (bvalid && bready) begin
        if (b_count >= aw_count + (awvalid && awready ? 1 : 0) || b_count >= w_count + (wvalid && wready ? 1 : 0)) begin
          complain("write response without its address and data");
        end
        b_count++;
      end
      if (awvalid && awready) begin
        aw_count++;
      end
      if (wvalid && wready) begin
        w_count++;
      end
      outstanding = aw_count - b_count;
      if (outstanding > LIMIT) begin
        complain($sformatf("%0d writes outstanding, above %0d", outstanding, LIMIT));
      end

      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      b_waiting = bvalid && !bready;
      aw_held = awaddr;
      w_held = wdata;
      b_held = bresp;
    end
  end

endmodule
