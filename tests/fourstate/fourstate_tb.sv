module fourstate_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int UNKNOWN_CYCLES = 5;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CONTROL_RESET_CYCLES = 3;
  localparam int WATCH_CYCLES = 200;
  localparam int SETTLE_CYCLES = 20;
  localparam int ACCESS_TIMEOUT = 100;
  localparam int REPORT_LIMIT = 20;

  // design ports
  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic desc_last;
  logic l2_awvalid;
  logic l2_awready;
  logic [39:0] l2_awaddr;
  logic l2_wvalid;
  logic l2_wready;
  logic [255:0] l2_wdata;
  logic l2_bvalid;
  logic l2_bready;
  logic [1:0] l2_bresp;
  logic csr_awvalid;
  logic csr_awready;
  logic [11:0] csr_awaddr;
  logic csr_wvalid;
  logic csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_bvalid;
  logic csr_bready;
  logic [1:0] csr_bresp;
  logic csr_arvalid;
  logic csr_arready;
  logic [11:0] csr_araddr;
  logic csr_rvalid;
  logic csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tile_binner dut (
    .clk        (clk),
    .ctl_clk    (ctl_clk),
    .rst_n      (rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .desc_last  (desc_last),
    .l2_awvalid (l2_awvalid),
    .l2_awready (l2_awready),
    .l2_awaddr  (l2_awaddr),
    .l2_wvalid  (l2_wvalid),
    .l2_wready  (l2_wready),
    .l2_wdata   (l2_wdata),
    .l2_bvalid  (l2_bvalid),
    .l2_bready  (l2_bready),
    .l2_bresp   (l2_bresp),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr (csr_awaddr),
    .csr_wvalid (csr_wvalid),
    .csr_wready (csr_wready),
    .csr_wdata  (csr_wdata),
    .csr_wstrb  (csr_wstrb),
    .csr_bvalid (csr_bvalid),
    .csr_bready (csr_bready),
    .csr_bresp  (csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr (csr_araddr),
    .csr_rvalid (csr_rvalid),
    .csr_rready (csr_rready),
    .csr_rdata  (csr_rdata),
    .csr_rresp  (csr_rresp),
    .csr_irq    (csr_irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks, ctl_clk rising with every other clk edge
  initial begin : clocks
    clk = 0;
    ctl_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      ctl_clk = !ctl_clk;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  // inputs change a quarter period after a clk edge and are read a quarter period before one
  task automatic after_clk_edge();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic after_ctl_edge();
    @(posedge ctl_clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic before_ctl_edge();
    do begin
      @(posedge clk);
      #(3.0 * PERIOD_NS / 4.0);
    end while (ctl_clk);
  endtask

  // output checks, each domain from the end of its synchronized reset
  logic core_checking;
  logic control_checking;
  int checked_cycles;
  int unknown_count;
  int failures;

  function automatic void expect_known(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("unknown %s at %0.2f ns", name, $realtime);
      end
    end
  endfunction

  // control outputs are known in every cycle, data outputs while their valid is high
  always @(posedge clk) begin
    #(3.0 * PERIOD_NS / 4.0);
    if (core_checking) begin
      expect_known("desc_ready", desc_ready);
      expect_known("l2_awvalid", l2_awvalid);
      expect_known("l2_wvalid", l2_wvalid);
      expect_known("l2_bready", l2_bready);
      if (l2_awvalid === 1'b1) begin
        expect_known("l2_awaddr", l2_awaddr);
      end
      if (l2_wvalid === 1'b1) begin
        expect_known("l2_wdata", l2_wdata);
      end
      checked_cycles++;
    end
    if (control_checking) begin
      expect_known("csr_awready", csr_awready);
      expect_known("csr_wready", csr_wready);
      expect_known("csr_bvalid", csr_bvalid);
      expect_known("csr_arready", csr_arready);
      expect_known("csr_rvalid", csr_rvalid);
      expect_known("csr_irq", csr_irq);
      if (csr_bvalid === 1'b1) begin
        expect_known("csr_bresp", csr_bresp);
      end
      if (csr_rvalid === 1'b1) begin
        expect_known("csr_rdata", csr_rdata);
        expect_known("csr_rresp", csr_rresp);
      end
    end
  end

  // control accesses, with every request field unknown outside its handshake
  task automatic control_write(input logic [11:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    logic response_done;
    int waited;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    waited = 0;
    after_ctl_edge();
    csr_awvalid = 1;
    csr_awaddr = address;
    csr_wvalid = 1;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    while (!response_done && waited < ACCESS_TIMEOUT) begin
      before_ctl_edge();
      address_done = address_done || csr_awvalid && csr_awready === 1'b1;
      data_done = data_done || csr_wvalid && csr_wready === 1'b1;
      response_done = csr_bvalid === 1'b1;
      if (response_done && csr_bresp !== 2'b00) begin
        $display("write of 0x%03h answered with response %b", address, csr_bresp);
        failures++;
      end
      after_ctl_edge();
      if (address_done) begin
        csr_awvalid = 0;
        csr_awaddr = 'x;
      end
      if (data_done) begin
        csr_wvalid = 0;
        csr_wdata = 'x;
        csr_wstrb = 'x;
      end
      waited++;
    end
    csr_bready = 'x;
    if (!response_done) begin
      $display("write of 0x%03h got no response in %0d ctl_clk cycles", address, ACCESS_TIMEOUT);
      failures++;
    end
  endtask

  task automatic control_read(input logic [11:0] address, input logic [31:0] expected);
    logic address_done;
    logic response_done;
    int waited;
    address_done = 0;
    response_done = 0;
    waited = 0;
    after_ctl_edge();
    csr_arvalid = 1;
    csr_araddr = address;
    csr_rready = 1;
    while (!response_done && waited < ACCESS_TIMEOUT) begin
      before_ctl_edge();
      address_done = address_done || csr_arvalid && csr_arready === 1'b1;
      response_done = csr_rvalid === 1'b1;
      if (response_done) begin
        $display("read 0x%03h: 0x%08h, response %b", address, csr_rdata, csr_rresp);
        if (csr_rdata !== expected || csr_rresp !== 2'b00) begin
          $display("read of 0x%03h expected 0x%08h with response 00", address, expected);
          failures++;
        end
      end
      after_ctl_edge();
      if (address_done) begin
        csr_arvalid = 0;
        csr_araddr = 'x;
      end
      waited++;
    end
    csr_rready = 'x;
    if (!response_done) begin
      $display("read of 0x%03h got no response in %0d ctl_clk cycles", address, ACCESS_TIMEOUT);
      failures++;
    end
  endtask

  initial begin : main
    int core_low_cycles;
    int control_low_cycles;
    core_checking = 0;
    control_checking = 0;
    checked_cycles = 0;
    unknown_count = 0;
    failures = 0;

    // every input unknown at power-up
    rst_n = 'x;
    ctl_rst_n = 'x;
    scan_en = 'x;
    scan_mode = 'x;
    scan_in = 'x;
    desc_valid = 'x;
    desc_data = 'x;
    desc_last = 'x;
    l2_awready = 'x;
    l2_wready = 'x;
    l2_bvalid = 'x;
    l2_bresp = 'x;
    csr_awvalid = 'x;
    csr_awaddr = 'x;
    csr_wvalid = 'x;
    csr_wdata = 'x;
    csr_wstrb = 'x;
    csr_bready = 'x;
    csr_arvalid = 'x;
    csr_araddr = 'x;
    csr_rready = 'x;
    repeat (UNKNOWN_CYCLES) begin
      after_clk_edge();
    end

    // With +missed_edge each pin is low for one cycle of its clock less, as a synchronizer sees
    // a minimum-length reset whose falling pin came just ahead of an edge.
    core_low_cycles = CORE_RESET_CYCLES;
    control_low_cycles = CONTROL_RESET_CYCLES;
    if ($test$plusargs("missed_edge")) begin
      core_low_cycles--;
      control_low_cycles--;
    end

    // Both resets start together, and each ends two edges of its own clock after its pin rises.
    // The mode inputs and the valids that a reset interconnect drives are known from the start
    // of the resets on, and desc_valid and every ready input stay unknown.
    after_ctl_edge();
    scan_en = 0;
    scan_mode = 0;
    rst_n = 0;
    ctl_rst_n = 0;
    l2_bvalid = 0;
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_arvalid = 0;
    fork
      begin
        repeat (core_low_cycles) begin
          after_clk_edge();
        end
        rst_n = 1;
        repeat (2) begin
          after_clk_edge();
        end
        core_checking = 1;
      end
      begin
        repeat (control_low_cycles) begin
          after_ctl_edge();
        end
        ctl_rst_n = 1;
        repeat (2) begin
          after_ctl_edge();
        end
        control_checking = 1;
      end
    join
    $display("core reset low for %0d clk cycles, control reset for %0d ctl_clk cycles", core_low_cycles, control_low_cycles);

    // quiet cycles after the resets
    repeat (WATCH_CYCLES) begin
      after_clk_edge();
    end

    // register access, then a few more cycles
    control_write(12'h020, 32'h0000_0007);
    control_read(12'h020, 32'h0000_0007);
    control_read(12'h004, 32'h0000_0000);
    control_read(12'h494, 32'hFFFF_FFFF);
    control_read(12'hB20, 32'hFFFF_FFFF);
    repeat (SETTLE_CYCLES) begin
      after_clk_edge();
    end
    core_checking = 0;
    control_checking = 0;

    if (unknown_count == 0 && failures == 0) begin
      $display("FOURSTATE PASS %0d cycles checked", checked_cycles);
    end else begin
      $display("FOURSTATE FAIL %0d unknown outputs and %0d failed accesses in %0d cycles", unknown_count, failures, checked_cycles);
    end
    $finish;
  end

endmodule
