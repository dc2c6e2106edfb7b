module rate_tb;

  import binner_model::*;
  import binner_stimulus::*;

  int unsigned seed;
  int latency;
  int count;
  longint unsigned cycle_limit;

  // clocks and phases
  logic clk;
  logic ctl_clk;
  logic sequence_strobe;
  logic sample_strobe;
  longint unsigned edge_count;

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

  // verdict
  int errors;
  string first_error;

  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 20) begin
      $display("ERROR cycle %0d %s", edge_count, text);
    end
  endfunction

  // inputs change a quarter period after a clk edge and are sampled a quarter period before the
  // next, and ctl_clk rises with the odd clk edges
  initial begin : clocks
    clk = 0;
    ctl_clk = 0;
    sequence_strobe = 0;
    sample_strobe = 0;
    edge_count = 0;
    #0.75;
    sample_strobe = 1;
    #0.25;
    forever begin
      clk = 1;
      ctl_clk = !ctl_clk;
      edge_count++;
      #0.25;
      sequence_strobe = 1;
      sample_strobe = 0;
      #0.25;
      clk = 0;
      #0.25;
      sample_strobe = 1;
      sequence_strobe = 0;
      #0.25;
    end
  end

  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge sequence_strobe);
    end
  endtask

  task automatic ctl_drive_point();
    do begin
      @(posedge sequence_strobe);
    end while (!ctl_clk);
  endtask

  task automatic ctl_sample_point();
    do begin
      @(posedge sample_strobe);
    end while (ctl_clk);
  endtask

  // reset history for the monitors, which want idle outputs from the third low edge
  int core_low_edges;
  int ctl_low_edges;
  bit core_quiet;
  bit ctl_quiet;

  always @(posedge clk) begin : core_history
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    core_quiet = core_low_edges >= 3;
  end

  always @(posedge ctl_clk) begin : ctl_history
    ctl_low_edges = ctl_rst_n ? 0 : ctl_low_edges + 1;
    ctl_quiet = ctl_low_edges >= 3;
  end

  // protocol monitors
  int l2_errors;
  int l2_outstanding;
  int l2_aw_count;
  int l2_w_count;
  int l2_b_count;
  int csr_errors;
  int irq_rises;

  axi_monitor u_l2_monitor (
    .sample     (sample_strobe),
    .enable     (1'b1),
    .clear      (!rst_n),
    .quiet      (core_quiet),
    .awvalid    (l2_awvalid),
    .awready    (l2_awready),
    .awaddr     (l2_awaddr),
    .wvalid     (l2_wvalid),
    .wready     (l2_wready),
    .wdata      (l2_wdata),
    .bvalid     (l2_bvalid),
    .bready     (l2_bready),
    .bresp      (l2_bresp),
    .errors     (l2_errors),
    .outstanding(l2_outstanding),
    .aw_count   (l2_aw_count),
    .w_count    (l2_w_count),
    .b_count    (l2_b_count)
  );

  axi_lite_monitor u_csr_monitor (
    .sample   (sample_strobe),
    .edge_next(!ctl_clk),
    .enable   (1'b1),
    .clear    (!ctl_rst_n),
    .quiet    (ctl_quiet),
    .awvalid  (csr_awvalid),
    .awready  (csr_awready),
    .awaddr   (csr_awaddr),
    .wvalid   (csr_wvalid),
    .wready   (csr_wready),
    .wdata    (csr_wdata),
    .wstrb    (csr_wstrb),
    .bvalid   (csr_bvalid),
    .bready   (csr_bready),
    .bresp    (csr_bresp),
    .arvalid  (csr_arvalid),
    .arready  (csr_arready),
    .araddr   (csr_araddr),
    .rvalid   (csr_rvalid),
    .rready   (csr_rready),
    .rdata    (csr_rdata),
    .rresp    (csr_rresp),
    .irq      (csr_irq),
    .errors   (csr_errors),
    .irq_rises(irq_rises)
  );

  // frame state
  frame_model frame;
  list_checker lists;
  stimulus stim;
  bit frame_running;

  // descriptor source, valid held high until the last one is taken
  logic [127:0] source [$];
  bit source_taken;
  int accepted_count;
  longint unsigned first_accept_edge;
  longint unsigned last_accept_edge;
  int max_outstanding;

  always @(posedge sample_strobe) begin : intake_observe
    if (desc_valid && desc_ready) begin
      source_taken = 1;
      if (!frame_running) begin
        fail($sformatf("descriptor of primitive %0d accepted outside a frame", desc_data[21:0]));
      end else begin
        if (int'(desc_data[21:0]) != accepted_count) begin
          fail($sformatf("primitive %0d taken in place of %0d", desc_data[21:0], accepted_count));
        end
        frame.add(desc_data);
        if (accepted_count == 0) begin
          first_accept_edge = edge_count + 1;
        end
        last_accept_edge = edge_count + 1;
        accepted_count++;
      end
    end
    if (l2_outstanding > max_outstanding) begin
      max_outstanding = l2_outstanding;
    end
  end

  always @(negedge clk) begin : intake_drive
    if (!desc_valid || source_taken) begin
      source_taken = 0;
      if (source.size() > 0) begin
        desc_valid = 1;
        desc_data = source.pop_front();
        desc_last = source.size() == 0;
      end else begin
        desc_valid = 0;
        desc_last = 0;
      end
    end
  end

  // l2 slave, always ready, each response a fixed latency after its data
  typedef struct {
    logic [39:0] address;
    longint unsigned at_edge;
  } address_item_t;

  typedef struct {
    logic [255:0] data;
    longint unsigned at_edge;
  } data_item_t;

  address_item_t aw_queue [$];
  data_item_t w_queue [$];
  longint unsigned b_due [$];
  int frame_write_count;
  int responses_given;

  always @(posedge sample_strobe) begin : l2_observe
    address_item_t address_item;
    data_item_t data_item;
    if (l2_awvalid && l2_awready) begin
      address_item.address = l2_awaddr;
      address_item.at_edge = edge_count + 1;
      aw_queue.push_back(address_item);
    end
    if (l2_wvalid && l2_wready) begin
      data_item.data = l2_wdata;
      data_item.at_edge = edge_count + 1;
      w_queue.push_back(data_item);
    end
    if (l2_bvalid && l2_bready) begin
      void'(b_due.pop_front());
      responses_given++;
    end
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      address_item = aw_queue.pop_front();
      data_item = w_queue.pop_front();
      if (!frame_running) begin
        fail($sformatf("L2 write to %h outside a frame", address_item.address));
      end else if (!lists.store(address_item.address, data_item.data)) begin
        fail($sformatf("L2 block %h written twice in one frame", address_item.address));
      end
      frame_write_count++;
      b_due.push_back((address_item.at_edge > data_item.at_edge ? address_item.at_edge : data_item.at_edge) + latency);
    end
  end

  always @(negedge clk) begin : l2_drive
    l2_awready = rst_n;
    l2_wready = rst_n;
    l2_bvalid = rst_n && b_due.size() > 0 && b_due[0] <= edge_count + 1;
    l2_bresp = RESP_OKAY;
  end

  // control port master, one transfer at a time
  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    bit completed;
    int cycles;
    address_done = 0;
    data_done = 0;
    completed = 0;
    cycles = 0;
    ctl_drive_point();
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    while (!completed && cycles < 1000) begin
      csr_awvalid = !address_done;
      csr_wvalid = !data_done;
      ctl_sample_point();
      address_done = address_done || csr_awvalid && csr_awready;
      data_done = data_done || csr_wvalid && csr_wready;
      if (csr_bvalid) begin
        completed = 1;
        if (csr_bresp != RESP_OKAY) begin
          fail($sformatf("write of %h to %h answered %0d", data, address, csr_bresp));
        end
      end
      ctl_drive_point();
      cycles++;
    end
    if (!completed) begin
      fail($sformatf("write to %h got no response", address));
    end
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    bit address_done;
    bit completed;
    int cycles;
    address_done = 0;
    completed = 0;
    cycles = 0;
    data = 0;
    ctl_drive_point();
    csr_araddr = address;
    csr_rready = 1;
    while (!completed && cycles < 1000) begin
      csr_arvalid = !address_done;
      ctl_sample_point();
      address_done = address_done || csr_arvalid && csr_arready;
      if (csr_rvalid) begin
        data = csr_rdata;
        completed = 1;
        if (csr_rresp != RESP_OKAY) begin
          fail($sformatf("read of %h answered %0d", address, csr_rresp));
        end
      end
      ctl_drive_point();
      cycles++;
    end
    if (!completed) begin
      fail($sformatf("read of %h got no response", address));
    end
    csr_arvalid = 0;
    csr_rready = 0;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  task automatic configure();
    csr_write(REG_LIST_BASE_LO, 32'h0);
    csr_write(REG_LIST_BASE_HI, 32'h0);
    csr_write(REG_LIST_LIMIT, 32'h0010_0000);
    csr_write(REG_IRQ_ENABLE, 32'h1);
  endtask

  // four by two bins at a random position, view 0 alone, layers 0 to 3
  function automatic logic [127:0] window_prim(int prim);
    int x;
    int y;
    x = stim.below(13);
    y = stim.below(15);
    return pack_descriptor(prim, pack_box(128 * x, 128 * y, 128 * (x + 4) - 1, 128 * (y + 2) - 1), 44'h0, 16'h000F,
                           1, 0);
  endfunction

  task automatic run_frame();
    logic [31:0] status;
    longint unsigned give_up;

    configure();
    frame.clear();
    lists.begin_frame(1, 40'h0);
    frame_write_count = 0;
    responses_given = 0;
    accepted_count = 0;
    for (int prim = 0; prim < count; prim++) begin
      source.push_back(window_prim(prim));
    end
    frame_running = 1;
    csr_write(REG_CTRL, 32'h1);

    // every descriptor, then done
    give_up = edge_count + 2 * longint'(count) + 2000;
    while (accepted_count < count && edge_count < give_up) begin
      step();
    end
    if (accepted_count < count) begin
      fail($sformatf("%0d of %0d descriptors taken after %0d cycles", accepted_count, count, edge_count));
      return;
    end
    give_up = edge_count + 20000;
    do begin
      step(16);
      csr_read(REG_STATUS, status);
    end while (!status[STATUS_DONE] && edge_count < give_up);
    if (!status[STATUS_DONE]) begin
      fail($sformatf("frame not done 20000 cycles after the last descriptor, STATUS %h", status));
      return;
    end
    step(4);
    frame_running = 0;
    if (responses_given != frame_write_count || b_due.size() != 0) begin
      fail($sformatf("done after %0d responses to %0d writes", responses_given, frame_write_count));
    end

    // lists, registers and pointer windows against the model
    lists.walk(frame, frame_write_count);
    foreach (lists.problems[index]) begin
      fail(lists.problems[index]);
    end
    expect_register(REG_STATUS, status_after_frame(0), "STATUS after the frame");
    expect_register(REG_PRIM_COUNT, 32'(frame.prims), "PRIM_COUNT");
    expect_register(REG_ENTRY_COUNT, 32'(frame.entries), "ENTRY_COUNT");
    expect_register(REG_CHUNKS_USED, 32'(frame.chunks()), "CHUNKS_USED");
    expect_register(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after the frame");
    if (!csr_irq || irq_rises != 1) begin
      fail($sformatf("csr_irq is %b after %0d rises, expected high after one", csr_irq, irq_rises));
    end
    for (int bin = 0; bin < BINS; bin++) begin
      expect_register(REG_HEAD + 12'(4 * bin), lists.head_seen[bin], $sformatf("HEAD[%0d]", bin));
      expect_register(REG_TAIL + 12'(4 * bin), lists.tail_expected[bin], $sformatf("TAIL[%0d]", bin));
    end
    if (frame.entries != 8 * count) begin
      fail($sformatf("the model gives %0d entries for %0d primitives, not eight each", frame.entries, count));
    end
  endtask

  // watchdog
  always @(posedge sample_strobe) begin : watchdog
    if (edge_count >= cycle_limit) begin
      $display("ERROR watchdog after %0d cycles, %0d of %0d descriptors taken", edge_count, accepted_count, count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin : main
    real rate;
    errors = 0;
    frame = new();
    lists = new();
    frame_running = 0;
    accepted_count = 0;
    first_accept_edge = 0;
    last_accept_edge = 0;
    max_outstanding = 0;
    source_taken = 0;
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
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 24;
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 3000;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 3 * longint'(count) + 40000;
    end
    stim = new(64'(seed) * 64'h9E37_79B9_7F4A_7C15);

    // both resets, then one frame
    step(8);
    rst_n = 1;
    ctl_rst_n = 1;
    step(8);
    run_frame();
    step(20);

    if (l2_errors != 0 || csr_errors != 0) begin
      fail($sformatf("protocol monitors: %0d L2 and %0d control port errors", l2_errors, csr_errors));
    end
    rate = 0.0;
    if (accepted_count == count && last_accept_edge > first_accept_edge) begin
      rate = 1000.0 * (count - 1) / real'(last_accept_edge - first_accept_edge);
    end
    $display("FRAME seed %0d latency %0d descriptors %0d handshakes %0d to %0d writes %0d outstanding %0d rate %.1f",
             seed, latency, count, first_accept_edge, last_accept_edge, frame_write_count, max_outstanding, rate);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
