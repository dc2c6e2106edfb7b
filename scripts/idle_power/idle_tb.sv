module idle_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 64;
  localparam int TIMEOUT_CYCLES = 200;

  // register offsets of the interface document
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LIST_BASE_LO = 12'h008;
  localparam logic [11:0] REG_LIST_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_LIST_LIMIT = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;

  // design ports
  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;
  logic desc_ready;
  logic l2_awvalid;
  logic [39:0] l2_awaddr;
  logic l2_wvalid;
  logic [255:0] l2_wdata;
  logic l2_bready;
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
  logic [15:0] scan_out;

  tile_binner dut (
    .clk        (clk),
    .ctl_clk    (ctl_clk),
    .rst_n      (rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (128'b0),
    .desc_last  (1'b0),
    .l2_awvalid (l2_awvalid),
    .l2_awready (1'b1),
    .l2_awaddr  (l2_awaddr),
    .l2_wvalid  (l2_wvalid),
    .l2_wready  (1'b1),
    .l2_wdata   (l2_wdata),
    .l2_bvalid  (1'b0),
    .l2_bready  (l2_bready),
    .l2_bresp   (2'b0),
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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'b0),
    .scan_out   (scan_out)
  );

  int errors;

  // clk at 1 GHz, ctl_clk rising with every other clk edge
  initial begin
    clk = 0;
    ctl_clk = 0;
    forever begin
      #0.5;
      clk = 1;
      ctl_clk = !ctl_clk;
      #0.5;
      clk = 0;
    end
  end

  // Inputs change and outputs are read at a falling clk edge while ctl_clk is low, halfway
  // before the next ctl_clk edge.
  task automatic control_point();
    @(negedge clk);
    while (ctl_clk) begin
      @(negedge clk);
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit done;
    int waited;
    control_point();
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_awvalid = 1;
    csr_wvalid = 1;
    csr_bready = 1;
    address_taken = 0;
    data_taken = 0;
    done = 0;
    for (waited = 0; waited < TIMEOUT_CYCLES && !done; waited++) begin
      control_point();
      if (address_taken) begin
        csr_awvalid = 0;
      end
      if (data_taken) begin
        csr_wvalid = 0;
      end
      if (csr_awvalid && csr_awready) begin
        address_taken = 1;
      end
      if (csr_wvalid && csr_wready) begin
        data_taken = 1;
      end
      if (csr_bvalid && csr_bready) begin
        done = 1;
        if (csr_bresp != 2'b00) begin
          $display("ERROR write of %h to %h answered with response %0d", data, address, csr_bresp);
          errors++;
        end
      end
    end
    control_point();
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
    if (!done) begin
      $display("ERROR write to %h did not complete", address);
      errors++;
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    bit done;
    int waited;
    control_point();
    csr_araddr = address;
    csr_arvalid = 1;
    csr_rready = 1;
    address_taken = 0;
    done = 0;
    data = 0;
    for (waited = 0; waited < TIMEOUT_CYCLES && !done; waited++) begin
      control_point();
      if (address_taken) begin
        csr_arvalid = 0;
      end
      if (csr_arvalid && csr_arready) begin
        address_taken = 1;
      end
      if (csr_rvalid && csr_rready) begin
        done = 1;
        data = csr_rdata;
        if (csr_rresp != 2'b00) begin
          $display("ERROR read of %h answered with response %0d", address, csr_rresp);
          errors++;
        end
      end
    end
    control_point();
    csr_arvalid = 0;
    csr_rready = 0;
    if (!done) begin
      $display("ERROR read of %h did not complete", address);
      errors++;
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $display("ERROR register %h reads %h, expected %h", address, value, expected);
      errors++;
    end
  endtask

  // With an end time given, the activity is written from the start and the run stops at that
  // time, so that two runs give the window by difference.
  initial begin
    real until_ns;
    string activity_file;
    if ($value$plusargs("activity=%s", activity_file) && $value$plusargs("until_ns=%f", until_ns)) begin
      $dumpfile(activity_file);
      $dumpvars(0, dut);
      #(until_ns);
      $dumpflush;
      $display("FIGURE activity_until_ns %0d", longint'(until_ns));
      $finish;
    end
  end

  initial begin
    int idle_cycles;
    logic [31:0] status;

    errors = 0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 4000;
    end
    rst_n = 0;
    ctl_rst_n = 0;
    csr_awvalid = 0;
    csr_awaddr = 0;
    csr_wvalid = 0;
    csr_wdata = 0;
    csr_wstrb = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_araddr = 0;
    csr_rready = 0;

    // both resets, longer than their minimum lengths
    repeat (RESET_CYCLES) @(posedge clk);
    control_point();
    rst_n = 1;
    ctl_rst_n = 1;
    repeat (8) @(posedge clk);

    // Configured as the workload bench does before its frame, with no START. Between frames the
    // block waits in its idle state with these registers set, since the core copies them only at START.
    write_register(REG_LIST_BASE_LO, 32'h5A3C_0400);
    write_register(REG_LIST_BASE_HI, 32'h0000_0071);
    write_register(REG_LIST_LIMIT, 32'h000F_FFFF);
    write_register(REG_IRQ_ENABLE, 32'h0000_0001);
    expect_register(REG_LIST_LIMIT, 32'h000F_FFFF);
    read_register(REG_STATUS, status);
    if (status != 0) begin
      $display("ERROR STATUS %h before the idle window, expected 0", status);
      errors++;
    end
    repeat (SETTLE_CYCLES) @(posedge clk);

    // idle window
    @(negedge clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (idle_cycles) @(negedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    if (desc_ready || l2_awvalid || l2_wvalid || csr_irq) begin
      $display("ERROR outputs after the idle window: desc_ready %b, l2_awvalid %b, l2_wvalid %b, csr_irq %b", desc_ready,
               l2_awvalid, l2_wvalid, csr_irq);
      errors++;
    end
    if (errors == 0) begin
      $display("IDLE PASS %0d cycles", idle_cycles);
    end else begin
      $display("IDLE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
