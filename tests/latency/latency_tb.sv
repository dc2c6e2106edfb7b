module latency_tb;

  import binner_model::*;

  localparam int LATENCY_BOUND = 9;
  localparam int PRIMITIVES = 1500;

  // clocks and phases
  logic clk;
  logic ctl_clk;
  logic sequence_strobe;
  logic sample_strobe;
  longint unsigned edge_count;
  real period_ns;

  // design ports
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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // inputs change a quarter period after a clk edge and are sampled a quarter period before the next
  initial begin : clocks
    real quarter;
    clk = 0;
    ctl_clk = 0;
    sequence_strobe = 0;
    sample_strobe = 0;
    edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    quarter = period_ns / 4.0;
    #(4.0 * quarter);
    forever begin
      clk = 1;
      ctl_clk = !ctl_clk;
      edge_count++;
      #(quarter);
      sequence_strobe = 1;
      sample_strobe = 0;
      #(quarter);
      clk = 0;
      #(quarter);
      sample_strobe = 1;
      sequence_strobe = 0;
      #(quarter);
    end
  end

  // l2 slave, always ready, answering 48 cycles after each beat
  longint unsigned response_due [$];

  longint unsigned last_write_edge;

  always @(posedge sample_strobe) begin : l2_slave
    if (l2_awvalid && l2_awready) begin
      last_write_edge = edge_count + 1;
    end
    if (l2_wvalid && l2_wready) begin
      response_due.push_back(edge_count + 1 + 48);
    end
    if (l2_bvalid && l2_bready) begin
      void'(response_due.pop_front());
    end
  end

  always @(negedge clk) begin : l2_drive
    l2_awready = rst_n;
    l2_wready = rst_n;
    l2_bresp = 2'b00;
    l2_bvalid = rst_n && response_due.size() > 0 && response_due[0] <= edge_count + 1;
  end

  // macro writes, timestamped at the gated clock edge that performs them
  typedef struct {
    longint unsigned at_edge;
    logic [31:0] entry;
    int bank;
  } write_record_t;

  write_record_t writes [$];

  for (genvar k = 0; k < 8; k++) begin : g_watch
    logic write_enable;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    longint unsigned write_edge;

    always @(posedge sample_strobe) begin
      write_enable = dut.g_bank[k].u_bank.u_ram.u_macro.wen_in;
      write_data = dut.g_bank[k].u_bank.u_ram.u_macro.wdata_in;
      write_mask = dut.g_bank[k].u_bank.u_ram.u_macro.wmask_in;
      write_edge = edge_count + 1;
    end

    always @(posedge dut.g_bank[k].u_bank.u_ram.u_macro.wclk) begin
      write_record_t record;
      if (write_enable) begin
        record.at_edge = write_edge;
        record.entry = write_mask[31:0] != 0 ? write_data[31:0] : write_data[63:32];
        record.bank = k;
        writes.push_back(record);
      end
    end
  end

  // control writes
  task automatic control_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    do begin
      @(posedge sequence_strobe);
    end while (!ctl_clk);
    address_done = 0;
    data_done = 0;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    forever begin
      csr_awvalid = !address_done;
      csr_wvalid = !data_done;
      do begin
        @(posedge sample_strobe);
      end while (ctl_clk);
      address_done = address_done || csr_awvalid && csr_awready;
      data_done = data_done || csr_wvalid && csr_wready;
      if (csr_bvalid) begin
        break;
      end
      do begin
        @(posedge sequence_strobe);
      end while (!ctl_clk);
    end
    do begin
      @(posedge sequence_strobe);
    end while (!ctl_clk);
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
  endtask

  // random numbers
  longint unsigned random_state;

  function automatic int random_below(int limit);
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return int'(((random_state * 64'h2545_F491_4F6C_DD1D) >> 33) % limit);
  endfunction

  function automatic logic [43:0] box_over(int x0, int y0, int x1, int y1);
    int x_min;
    int y_min;
    int x_max;
    int y_max;
    x_min = 128 * x0 + random_below(64);
    y_min = 128 * y0 + random_below(64);
    x_max = 128 * x1 + 64 + random_below(64);
    y_max = 128 * y1 + 64 + random_below(64);
    return pack_box(x_min, y_min, x_max, y_max);
  endfunction

  function automatic logic [15:0] layer_range();
    int first;
    int last;
    first = random_below(16);
    last = first + random_below(16 - first);
    return 16'((32'h1 << (last + 1)) - (32'h1 << first));
  endfunction

  // a primitive of one to four windows that sends at most one entry a bank in each walker cycle
  function automatic logic [127:0] uncontended(int prim, output int windows);
    int shape;
    int width;
    int height;
    int x;
    int y;
    shape = random_below(10);
    if (shape < 2) begin
      int first_row;
      int second_row;
      int first_width;
      int second_width;
      int first_x;
      int second_x;
      // two differing views on rows of opposite parity, so their paired windows meet different banks
      first_width = 1 + random_below(16);
      second_width = 1 + random_below(16);
      first_row = random_below(16);
      second_row = 2 * random_below(8) + 1 - first_row % 2;
      first_x = random_below(17 - first_width);
      second_x = random_below(17 - second_width);
      windows = (first_width + 3) / 4 > (second_width + 3) / 4 ? (first_width + 3) / 4 : (second_width + 3) / 4;
      return pack_descriptor(prim, box_over(first_x, first_row, first_x + first_width - 1, first_row),
                             box_over(second_x, second_row, second_x + second_width - 1, second_row), layer_range(), 1, 1);
    end
    case (random_below(6))
      0: begin
        width = 1;
        height = 1 + random_below(8);
      end
      1: begin
        width = 1 + random_below(16);
        height = 1 + random_below(2);
      end
      2: begin
        width = 1 + random_below(8);
        height = 1 + random_below(4);
      end
      3: begin
        width = 1 + random_below(4);
        height = 1 + random_below(8);
      end
      4: begin
        width = 1;
        height = 8;
      end
      default: begin
        width = 1 + random_below(4);
        height = 1 + random_below(2);
      end
    endcase
    windows = ((width + 3) / 4) * ((height + 1) / 2);
    x = random_below(17 - width);
    y = random_below(17 - height);
    case (random_below(3))
      0: return pack_descriptor(prim, box_over(x, y, x + width - 1, y + height - 1), 44'h0, layer_range(), 1, 0);
      1: return pack_descriptor(prim, 44'h0, box_over(x, y, x + width - 1, y + height - 1), layer_range(), 0, 1);
      default: return pack_descriptor(prim, box_over(x, y, x + width - 1, y + height - 1),
                                      box_over(x, y, x + width - 1, y + height - 1), layer_range(), 1, 1);
    endcase
  endfunction

  initial begin : main
    frame_model probe;
    int histogram [32];
    int worst;
    int worst_prim;
    int worst_windows;
    int measured;
    int counts_by_windows [5];
    int worst_by_windows [5];
    int reported;
    int worst_by_group [2];
    probe = new();
    worst_by_group[0] = 0;
    worst_by_group[1] = 0;
    last_write_edge = 0;
    reported = 0;
    random_state = 64'h2545_F491_4F6C_DD1D;
    worst = 0;
    worst_prim = 0;
    worst_windows = 0;
    measured = 0;
    foreach (histogram[index]) begin
      histogram[index] = 0;
    end
    foreach (counts_by_windows[index]) begin
      counts_by_windows[index] = 0;
      worst_by_windows[index] = 0;
    end
    rst_n = 0;
    ctl_rst_n = 0;
    desc_valid = 0;
    desc_data = 0;
    desc_last = 0;
    csr_awvalid = 0;
    csr_awaddr = 0;
    csr_wvalid = 0;
    csr_wdata = 0;
    csr_wstrb = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_araddr = 0;
    csr_rready = 0;
    repeat (8) begin
      @(posedge sequence_strobe);
    end
    rst_n = 1;
    ctl_rst_n = 1;
    repeat (8) begin
      @(posedge sequence_strobe);
    end
    control_write(REG_LIST_BASE_LO, 32'h0010_0000);
    control_write(REG_LIST_LIMIT, 32'h0000_FFFF);
    control_write(REG_CTRL, 32'h1);

    for (int prim = 1; prim <= PRIMITIVES; prim++) begin
      logic [127:0] descriptor;
      longint unsigned accepted_edge;
      int windows;
      int expected;
      longint unsigned waited;
      bit quiet;
      descriptor = uncontended(prim, windows);
      probe.clear();
      probe.add(descriptor);
      expected = probe.entries;
      writes.delete();

      // every other primitive waits for an idle L2 port, so that no drain of an earlier block is left
      quiet = prim % 2 == 0;
      if (quiet) begin
        while (edge_count < last_write_edge + 30 || response_due.size() > 0) begin
          @(posedge sequence_strobe);
        end
      end
      repeat (random_below(40)) begin
        @(posedge sequence_strobe);
      end
      desc_valid = 1;
      desc_data = descriptor;
      desc_last = prim == PRIMITIVES;
      do begin
        @(posedge sample_strobe);
      end while (!desc_ready);
      accepted_edge = edge_count + 1;
      @(posedge sequence_strobe);
      desc_valid = 0;

      waited = 0;
      while (writes.size() < expected && waited < 200) begin
        @(posedge sequence_strobe);
        waited++;
      end
      if (writes.size() != expected) begin
        $display("LATENCY FAIL: primitive %0d of %0d windows has %0d of %0d entries written after 200 cycles", prim,
                 windows, writes.size(), expected);
        $fatal(1);
      end
      if (reported < 4 && writes[writes.size() - 1].at_edge - accepted_edge > LATENCY_BOUND) begin
        reported++;
        $display("%s primitive %0d, %0d windows, accepted at cycle %0d: view 0 %0d-%0d x %0d-%0d visible %b, view 1 %0d-%0d x %0d-%0d visible %b",
                 quiet ? "after an idle L2 port," : "shortly after the last,", prim, windows, accepted_edge, descriptor[32:22] >> 7, descriptor[54:44] >> 7, descriptor[43:33] >> 7,
                 descriptor[65:55] >> 7, descriptor[126], descriptor[76:66] >> 7, descriptor[98:88] >> 7,
                 descriptor[87:77] >> 7, descriptor[109:99] >> 7, descriptor[127]);
        foreach (writes[index]) begin
          $display("  bank %0d entry %h written %0d cycles after the handshake", writes[index].bank, writes[index].entry,
                   writes[index].at_edge - accepted_edge);
        end
      end
      foreach (writes[index]) begin
        int latency;
        latency = int'(writes[index].at_edge - accepted_edge);
        if (writes[index].entry[31:30] != 2'b00 && writes[index].entry[21:0] != 22'(prim)) begin
          $display("LATENCY FAIL: bank %0d wrote %h while primitive %0d was in flight", writes[index].bank,
                   writes[index].entry, prim);
          $fatal(1);
        end
        histogram[latency < 31 ? latency : 31]++;
        if (latency > worst_by_group[quiet]) begin
          worst_by_group[quiet] = latency;
        end
        measured++;
        counts_by_windows[windows]++;
        if (latency > worst_by_windows[windows]) begin
          worst_by_windows[windows] = latency;
        end
        if (latency > worst) begin
          worst = latency;
          worst_prim = prim;
          worst_windows = windows;
        end
      end
    end

    for (int windows = 1; windows <= 4; windows++) begin
      $display("primitives of %0d windows: %0d entries, longest latency %0d cycles", windows, counts_by_windows[windows],
               worst_by_windows[windows]);
    end
    for (int latency = 0; latency < 32; latency++) begin
      if (histogram[latency] > 0) begin
        $display("latency %0d cycles: %0d entries", latency, histogram[latency]);
      end
    end
    $display("longest latency after an idle L2 port %0d cycles, shortly after the previous primitive %0d cycles",
             worst_by_group[1], worst_by_group[0]);
    $display("entry latency: %0d entries of %0d primitives, at most %0d cycles (primitive %0d, %0d windows), bound %0d",
             measured, PRIMITIVES, worst, worst_prim, worst_windows, LATENCY_BOUND);
    if (worst > LATENCY_BOUND) begin
      $display("LATENCY FAIL");
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
