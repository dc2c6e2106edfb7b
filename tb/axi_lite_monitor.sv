module axi_lite_monitor (
  input  logic sample,
  input  logic edge_next,
  input  logic enable,
  input  logic clear,
  input  logic quiet,
  input  logic awvalid,
  input  logic awready,
  input  logic [11:0] awaddr,
  input  logic wvalid,
  input  logic wready,
  input  logic [31:0] wdata,
  input  logic [3:0] wstrb,
  input  logic bvalid,
  input  logic bready,
  input  logic [1:0] bresp,
  input  logic arvalid,
  input  logic arready,
  input  logic [11:0] araddr,
  input  logic rvalid,
  input  logic rready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp,
  input  logic irq,
  output int errors,
  output int irq_rises
);

  logic aw_waiting;
  logic w_waiting;
  logic b_waiting;
  logic ar_waiting;
  logic r_waiting;
  logic [11:0] aw_held;
  logic [35:0] w_held;
  logic [1:0] b_held;
  logic [11:0] ar_held;
  logic [33:0] r_held;
  logic irq_before;
  int writes_open;
  int data_open;
  int reads_open;

  initial begin
    errors = 0;
    irq_rises = 0;
    aw_waiting = 0;
    w_waiting = 0;
    b_waiting = 0;
    ar_waiting = 0;
    r_waiting = 0;
    aw_held = 0;
    w_held = 0;
    b_held = 0;
    ar_held = 0;
    r_held = 0;
    irq_before = 0;
    writes_open = 0;
    data_open = 0;
    reads_open = 0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t ns control port: %s", $time, text);
    end
  endfunction

  always @(posedge sample) begin

    // idle in reset
    if (enable && edge_next && quiet && (awready || wready || bvalid || arready || rvalid)) begin
      complain($sformatf("a ready or valid is high while the control domain is in reset (aw %b w %b b %b ar %b r %b)",
                         awready, wready, bvalid, arready, rvalid));
    end

    if (clear || !enable) begin
      aw_waiting = 0;
      w_waiting = 0;
      b_waiting = 0;
      ar_waiting = 0;
      r_waiting = 0;
      writes_open = 0;
      data_open = 0;
      reads_open = 0;
      irq_before = clear ? 1'b0 : irq;
    end else if (edge_next) begin

      // valid held and payload stable until ready
      if (aw_waiting && (!awvalid || awaddr != aw_held)) begin
        complain("awvalid fell or awaddr changed before awready");
      end
      if (w_waiting && (!wvalid || {wstrb, wdata} != w_held)) begin
        complain("wvalid fell or wdata changed before wready");
      end
      if (ar_waiting && (!arvalid || araddr != ar_held)) begin
        complain("arvalid fell or araddr changed before arready");
      end
      if (b_waiting && (!bvalid || bresp != b_held)) begin
        complain("bvalid fell or bresp changed before bready");
      end
      if (r_waiting && (!rvalid || {rresp, rdata} != r_held)) begin
        complain("rvalid fell or rdata changed before rready");
      end

      // a response only for a request
      if (awvalid && awready) begin
        writes_open++;
      end
      if (wvalid && wready) begin
        data_open++;
      end
      if (arvalid && arready) begin
        reads_open++;
      end
      if (bvalid && bready) begin
        if (writes_open == 0 || data_open == 0) begin
          complain("write response without its address and data");
        end else begin
          writes_open--;
          data_open--;
        end
      end
      if (rvalid && rready) begin
        if (reads_open == 0) begin
          complain("read data without a read address");
        end else begin
          reads_open--;
        end
      end

      if (irq && !irq_before) begin
        irq_rises++;
      end
      irq_before = irq;

      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      b_waiting = bvalid && !bready;
      ar_waiting = arvalid && !arready;
      r_waiting = rvalid && !rready;
      aw_held = awaddr;
      w_held = {wstrb, wdata};
      b_held = bresp;
      ar_held = araddr;
      r_held = {rresp, rdata};
    end
  end

endmodule
