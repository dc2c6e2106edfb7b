module scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 128;
  localparam int LONGEST = 4096;
  localparam real PERIOD_NS = 10.0;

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
  logic csr_awready;
  logic csr_wready;
  logic csr_bvalid;
  logic [1:0] csr_bresp;
  logic csr_arready;
  logic csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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
    .l2_awready (1'b0),
    .l2_awaddr  (l2_awaddr),
    .l2_wvalid  (l2_wvalid),
    .l2_wready  (1'b0),
    .l2_wdata   (l2_wdata),
    .l2_bvalid  (1'b0),
    .l2_bready  (l2_bready),
    .l2_bresp   (2'b0),
    .csr_awvalid(1'b0),
    .csr_awready(csr_awready),
    .csr_awaddr (12'b0),
    .csr_wvalid (1'b0),
    .csr_wready (csr_wready),
    .csr_wdata  (32'b0),
    .csr_wstrb  (4'b0),
    .csr_bvalid (csr_bvalid),
    .csr_bready (1'b0),
    .csr_bresp  (csr_bresp),
    .csr_arvalid(1'b0),
    .csr_arready(csr_arready),
    .csr_araddr (12'b0),
    .csr_rvalid (csr_rvalid),
    .csr_rready (1'b0),
    .csr_rdata  (csr_rdata),
    .csr_rresp  (csr_rresp),
    .csr_irq    (csr_irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain table: bit 16 inversion, bits 15:0 length
  logic [16:0] table_entry [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  // pattern history, one bit a chain and cycle
  bit pattern [CHAINS][LONGEST + EXTRA];
  logic [31:0] lfsr [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C1_1DB7 : 32'h0);
    return lfsr[chain][0];
  endfunction

  // both clocks from the tester, in phase
  initial begin
    clk = 0;
    ctl_clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = !clk;
      ctl_clk = clk;
    end
  end

  initial begin
    string table_file;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no chain table given (+chains=FILE)");
      $finish;
    end
    $readmemh(table_file, table_entry);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(table_entry[chain][15:0]);
      inverted[chain] = table_entry[chain][16];
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $display("SCAN FAIL chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // shift mode, reset pins inactive
    rst_n = 1;
    ctl_rst_n = 1;
    scan_mode = 1;
    scan_en = 1;
    scan_in = '0;

    // Inputs change and outputs are sampled at the falling edge, halfway between shift edges.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ inverted[chain]);
            end
          end
        end
        if (cycle < cycles) begin
          pattern[chain][cycle] = next_bit(chain);
          scan_in[chain] = pattern[chain][cycle];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverting" : "true", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
