module stall_counter_tb;

  import binner_model::*;
  import directed_stimulus::*;

  string stage;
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
      $display("ERROR cycle %0d [%s] %s", edge_count, stage, text);
    end
  endfunction

  function automatic void note(string text);
    $display("INFO cycle %0d [%s] %s", edge_count, stage, text);
  endfunction

  // inputs change a quarter period after a clk edge and are sampled a quarter period before the next
  // ctl_clk rises with the odd clk edges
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

  // pins as each domain's last edge saw them, and the windows in which outputs must be idle
  logic core_pin;
  logic ctl_pin;
  int core_low_edges;
  int core_high_edges;
  bit core_long_run;
  bit core_quiet;
  int ctl_low_edges;
  int ctl_high_edges;
  bit ctl_long_run;
  bit ctl_quiet;

  always @(posedge clk) begin : core_history
    core_pin = rst_n;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_long_run = core_long_run || core_low_edges >= 3;
    end else begin
      core_low_edges = 0;
      core_high_edges += core_high_edges < 1000 ? 1 : 0;
    end
    core_quiet = core_low_edges >= 3 || core_long_run && core_high_edges == 1;
    if (core_high_edges > 2) begin
      core_long_run = 0;
    end
  end

  always @(posedge ctl_clk) begin : ctl_history
    ctl_pin = ctl_rst_n;
    if (!ctl_rst_n) begin
      ctl_low_edges++;
      ctl_high_edges = 0;
      ctl_long_run = ctl_long_run || ctl_low_edges >= 3;
    end else begin
      ctl_low_edges = 0;
      ctl_high_edges += ctl_high_edges < 1000 ? 1 : 0;
    end
    ctl_quiet = ctl_low_edges >= 3 || ctl_long_run && ctl_high_edges == 1;
    if (ctl_high_edges > 2) begin
      ctl_long_run = 0;
    end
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

  always @(posedge sample_strobe) begin : port_rules
    if (core_quiet && desc_ready) begin
      fail("desc_ready is high while the core is in reset");
    end
    if (ctl_quiet && csr_irq) begin
      fail("csr_irq is high while the control domain is in reset");
    end
  end

  // descriptor source, cleared by a core reset
  typedef struct {
    logic [127:0] data;
    bit last;
  } item_t;

  item_t source [$];
  bit source_taken;
  int prim_counter;
  int accepted_count;
  longint unsigned last_accept_edge;

  always @(posedge sample_strobe) begin : intake_observe
    if (desc_valid && desc_ready) begin
      source_taken = 1;
      accepted_count++;
      last_accept_edge = edge_count + 1;
    end
  end

  always @(negedge clk) begin : intake_drive
    item_t item;
    if (!rst_n) begin
      desc_valid = 0;
      desc_last = 0;
      source_taken = 0;
      source.delete();
    end else if (!desc_valid || source_taken) begin
      source_taken = 0;
      if (source.size() > 0) begin
        item = source.pop_front();
        desc_valid = 1;
        desc_data = item.data;
        desc_last = item.last;
      end else begin
        desc_valid = 0;
        desc_last = 0;
      end
    end
  end

  function automatic void send_single(int bin, bit last = 0);
    item_t item;
    prim_counter++;
    item.data = single_entry(bin, prim_counter);
    item.last = last;
    source.push_back(item);
  endfunction

  function automatic void send_end();
    item_t item;
    prim_counter++;
    item.data = empty_descriptor(prim_counter);
    item.last = 1;
    source.push_back(item);
  endfunction

  task automatic wait_sent(int limit = 20000);
    int cycles;
    cycles = 0;
    while ((source.size() > 0 || desc_valid) && cycles < limit) begin
      step();
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%0d descriptors still waiting after %0d cycles", source.size() + 1, limit));
    end
  endtask

  // l2 slave, reset together with the core
  longint unsigned aw_edges [$];
  longint unsigned w_edges [$];
  longint unsigned b_due [$];
  bit l2_hold;
  int b_latency;

  always @(posedge sample_strobe) begin : l2_observe
    if (!rst_n) begin
      aw_edges.delete();
      w_edges.delete();
      b_due.delete();
    end else begin
      if (l2_awvalid && l2_awready) begin
        aw_edges.push_back(edge_count + 1);
      end
      if (l2_wvalid && l2_wready) begin
        w_edges.push_back(edge_count + 1);
      end
      if (l2_bvalid && l2_bready && b_due.size() > 0) begin
        void'(b_due.pop_front());
      end
      while (aw_edges.size() > 0 && w_edges.size() > 0) begin
        longint unsigned address_edge;
        longint unsigned data_edge;
        address_edge = aw_edges.pop_front();
        data_edge = w_edges.pop_front();
        b_due.push_back((address_edge > data_edge ? address_edge : data_edge) + b_latency);
      end
    end
  end

  always @(negedge clk) begin : l2_drive
    l2_awready = rst_n && !l2_hold;
    l2_wready = rst_n && !l2_hold;
    l2_bvalid = rst_n && b_due.size() > 0 && b_due[0] <= edge_count + 1;
    l2_bresp = RESP_OKAY;
  end

  // STALL_CYCLES model, stepped at each clk edge from the ports
  stall_model stalls;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit bvalid_before;
  bit pin_before;
  longint unsigned start_edge;
  longint unsigned first_accept_edge;
  longint unsigned last_edge;
  longint unsigned reset_edge;
  int starts;

  always @(posedge sample_strobe) begin : stall_observe
    bit start;
    bit counting;
    start = csr_bvalid && !bvalid_before && csr_bresp == RESP_OKAY && write_address[11:2] == REG_CTRL[11:2]
         && write_strobe[0] && write_data[0];
    bvalid_before = csr_bvalid;
    if (!ctl_clk) begin
      if (csr_awvalid && csr_awready) begin
        write_address = csr_awaddr;
      end
      if (csr_wvalid && csr_wready) begin
        write_data = csr_wdata;
        write_strobe = csr_wstrb;
      end
    end
    counting = stalls.counting;
    stalls.clock(edge_count + 1, !core_pin, start, desc_valid, desc_ready, desc_last);
    if (!core_pin && pin_before) begin
      reset_edge = edge_count + 1;
    end
    pin_before = core_pin;
    if (start && core_pin) begin
      start_edge = edge_count;
      first_accept_edge = 0;
      starts++;
    end
    if (counting && desc_valid && desc_ready && first_accept_edge == 0) begin
      first_accept_edge = edge_count + 1;
    end
    if (counting && !stalls.counting && core_pin) begin
      last_edge = edge_count + 1;
    end
  end

  // control port, one read and one write at a time, each on its own channels
  task automatic csr_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit completed;
    int cycles;
    address_done = 0;
    data_done = 0;
    completed = 0;
    cycles = 0;
    response = RESP_DECERR;
    if (!(sequence_strobe && clk && ctl_clk)) begin
      ctl_drive_point();
    end
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    while (!completed && cycles <= 1000) begin
      csr_awvalid = !address_done;
      csr_wvalid = !data_done;
      ctl_sample_point();
      address_done = address_done || csr_awvalid && csr_awready;
      data_done = data_done || csr_wvalid && csr_wready;
      if (csr_bvalid && csr_bready) begin
        response = csr_bresp;
        completed = 1;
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

  // The address goes out at the first ctl_clk drive point from the given edge on. A read that
  // meets a control reset is given up, as a master must.
  task automatic csr_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint unsigned ar_edge, output bit completed, input longint unsigned after_edge = 0);
    bit address_done;
    int cycles;
    address_done = 0;
    completed = 0;
    cycles = 0;
    data = 0;
    ar_edge = 0;
    response = RESP_DECERR;
    if (!(sequence_strobe && clk && ctl_clk)) begin
      ctl_drive_point();
    end
    while (edge_count < after_edge) begin
      ctl_drive_point();
    end
    csr_araddr = address;
    csr_rready = 1;
    while (!completed && cycles <= 1000) begin
      csr_arvalid = !address_done;
      ctl_sample_point();
      if (!ctl_rst_n || !ctl_pin) begin
        break;
      end
      if (csr_arvalid && csr_arready) begin
        address_done = 1;
        ar_edge = edge_count + 1;
      end
      if (csr_rvalid && csr_rready) begin
        data = csr_rdata;
        response = csr_rresp;
        completed = 1;
      end
      ctl_drive_point();
      cycles++;
    end
    if (ctl_rst_n && ctl_pin && !completed) begin
      fail($sformatf("read of %h got no response", address));
    end
    if (!completed) begin
      ctl_drive_point();
    end
    csr_arvalid = 0;
    csr_rready = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    csr_write(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint unsigned ar_edge;
    bit completed;
    csr_read(address, data, response, ar_edge, completed);
    if (completed && response != RESP_OKAY) begin
      fail($sformatf("read of %h answered %0d", address, response));
    end
  endtask

  // STALL_CYCLES reads, each held to the model at its AR edge
  longint unsigned read_edges [$];
  logic [31:0] read_values [$];

  task automatic read_stall(string when, output logic [31:0] value, output longint unsigned ar_edge,
                            input longint unsigned after_edge = 0);
    logic [1:0] response;
    bit completed;
    csr_read(REG_STALL_CYCLES, value, response, ar_edge, completed, after_edge);
    if (!completed) begin
      fail($sformatf("STALL_CYCLES read %s did not complete", when));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("STALL_CYCLES read %s at cycle %0d answered %0d", when, ar_edge, response));
    end else if (!stalls.known(ar_edge) || value !== stalls.read(ar_edge)) begin
      fail($sformatf("STALL_CYCLES read %s at cycle %0d gives %0d, the model %0d", when, ar_edge, value,
                     stalls.read(ar_edge)));
    end
    read_edges.push_back(ar_edge);
    read_values.push_back(value);
  endtask

  task automatic expect_stall(logic [31:0] expected, string when, input longint unsigned after_edge = 0);
    logic [31:0] value;
    longint unsigned ar_edge;
    read_stall(when, value, ar_edge, after_edge);
    if (value !== expected) begin
      fail($sformatf("STALL_CYCLES read %s at cycle %0d gives %0d, expected %0d", when, ar_edge, value, expected));
    end
  endtask

  // back-to-back reads beside the main thread, until it lowers reading
  bit reading;
  bit reader_running;

  task automatic read_continuously(string when);
    logic [31:0] value;
    longint unsigned ar_edge;
    reader_running = 1;
    while (reading) begin
      read_stall(when, value, ar_edge);
    end
    reader_running = 0;
  endtask

  task automatic stop_reading();
    reading = 0;
    wait (!reader_running);
  endtask

  // frames
  task automatic configure(logic [31:0] limit);
    write_register(REG_LIST_BASE_LO, 32'h4000_0000);
    write_register(REG_LIST_BASE_HI, 32'h01);
    write_register(REG_LIST_LIMIT, limit);
    write_register(REG_IRQ_ENABLE, 32'h7);
  endtask

  task automatic start_frame();
    logic [1:0] response;
    csr_write(REG_CTRL, 32'h1, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("START answered %0d", response));
    end
  endtask

  task automatic wait_done(int limit = 20000);
    logic [31:0] status;
    longint unsigned give_up;
    give_up = edge_count + longint'(limit);
    do begin
      step(16);
      read_register(REG_STATUS, status);
    end while (!status[STATUS_DONE] && edge_count < give_up);
    if (!status[STATUS_DONE]) begin
      fail($sformatf("frame not done after %0d cycles, STATUS %h", limit, status));
    end
  endtask

  task automatic wait_overflow(int limit = 4000);
    logic [31:0] status;
    longint unsigned give_up;
    give_up = edge_count + longint'(limit);
    do begin
      step(8);
      read_register(REG_STATUS, status);
    end while (!status[STATUS_OVERFLOW] && edge_count < give_up);
    if (!status[STATUS_OVERFLOW]) begin
      fail("scenario not reached: no overflow with LIST_LIMIT 0");
    end
  endtask

  // descriptors for one bin, which LIST_LIMIT 0 holds back once the bank's buffers are full
  function automatic void send_to_bin(int count, bit last_after);
    for (int n = 0; n < count; n++) begin
      send_single(bank_bin(0, 0), last_after && n == count - 1);
    end
  endfunction

  task automatic wait_held(int limit = 2000);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 20 && cycles < limit) begin
      step();
      quiet = desc_valid && !desc_ready ? quiet + 1 : 0;
      cycles++;
    end
    if (quiet < 20) begin
      fail("scenario not reached: the intake does not hold descriptors back");
    end
  endtask

  // a frame whose count is not 0: a descriptor waits from before the START and meets the setup
  task automatic frame_with_stalls(int hold);
    configure(hold > 0 ? 32'h0 : 32'hFFFF);
    send_single(bank_bin(0, 0));
    step(20);
    start_frame();
    if (hold > 0) begin
      send_to_bin(100, 0);
      wait_held();
      step(hold);
      write_register(REG_LIST_LIMIT, 32'hFFFF);
    end
    send_end();
    wait_sent();
    wait_done();
  endtask

  // stages

  // A START and a read whose address goes out 0 to 3 ctl_clk cycles after the START's. The
  // previous frame's count must come before the BVALID edge b, and the new one from b on. A
  // descriptor waits from before the START, so every setup cycle counts and the new count at
  // edge e is e - b - 1 from b + 2 on.
  task automatic stage_start_edge();
    int earlier;
    int at;
    int after;
    earlier = 0;
    at = 0;
    after = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] previous;
      logic [31:0] value;
      longint unsigned ar_edge;
      logic [31:0] expected;
      frame_with_stalls(trial % 4 == 0 ? 0 : 10 * trial);
      read_stall("after the frame", previous, ar_edge);
      if (previous == 0) begin
        fail("scenario not reached: the frame before the START counted nothing");
      end
      configure(32'hFFFF);
      send_single(bank_bin(0, 1));
      step(10);
      fork
        start_frame();
        begin
          if (!(sequence_strobe && clk && ctl_clk)) begin
            ctl_drive_point();
          end
          repeat (trial % 4) begin
            ctl_drive_point();
          end
          read_stall($sformatf("%0d ctl_clk cycles after the START's address", trial % 4), value, ar_edge);
        end
      join
      if (ar_edge < start_edge) begin
        earlier++;
        expected = previous;
      end else if (ar_edge == start_edge) begin
        at++;
        expected = 0;
      end else begin
        after++;
        expected = first_accept_edge != 0 && first_accept_edge <= ar_edge ? value : 32'(ar_edge - start_edge - 1);
      end
      if (value !== expected) begin
        fail($sformatf("STALL_CYCLES read at cycle %0d with BVALID of the START at cycle %0d gives %0d, expected %0d",
                       ar_edge, start_edge, value, expected));
      end
      note($sformatf("read at cycle %0d, START's BVALID at cycle %0d: %0d (previous frame %0d)", ar_edge, start_edge,
                     value, previous));

      // more of the setup, then the frame to its end
      for (int n = 0; n < 3; n++) begin
        read_stall("in the setup", value, ar_edge);
        if (first_accept_edge == 0 || first_accept_edge > ar_edge) begin
          if (value !== 32'(ar_edge - start_edge - 1)) begin
            fail($sformatf("STALL_CYCLES read at cycle %0d in the setup gives %0d, expected %0d", ar_edge, value,
                           ar_edge - start_edge - 1));
          end
        end
      end
      send_end();
      wait_sent();
      wait_done();
      read_stall("after the frame", value, ar_edge);
      if (value !== 32'(first_accept_edge - start_edge - 2)) begin
        fail($sformatf("STALL_CYCLES after the frame gives %0d, expected the %0d setup cycles", value,
                       first_accept_edge - start_edge - 2));
      end
    end

    // a refused START is no START
    frame_with_stalls(30);
    send_to_bin(100, 0);
    write_register(REG_LIST_LIMIT, 32'h0);
    start_frame();
    wait_held();
    begin
      logic [31:0] first;
      logic [31:0] second;
      logic [1:0] response;
      longint unsigned ar_edge;
      read_stall("before a refused START", first, ar_edge);
      csr_write(REG_CTRL, 32'h1, response);
      if (response != RESP_SLVERR) begin
        fail($sformatf("START while armed answered %0d", response));
      end
      read_stall("after a refused START", second, ar_edge);
      if (second <= first) begin
        fail($sformatf("STALL_CYCLES went from %0d to %0d across a refused START", first, second));
      end
    end
    write_register(REG_LIST_LIMIT, 32'hFFFF);
    send_end();
    wait_sent();
    wait_done();

    note($sformatf("reads before, at and after the BVALID edge: %0d, %0d, %0d", earlier, at, after));
    if (earlier == 0 || at == 0 || after == 0) begin
      fail("scenario not reached: a read before, at or after the BVALID edge is missing");
    end
  endtask

  // The last descriptor waits behind an overflow, and the next frame's descriptor waits behind it
  // while L2 holds the drain. Reads run back to back across the release, starting 0 to 2 ctl_clk
  // cycles late, so that some read falls on the first ctl_clk edge from the handshake.
  task automatic stage_last_descriptor();
    int first_hits;
    first_hits = 0;
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] final_count;
      longint unsigned ar_edge;
      configure(32'h0);
      send_single(bank_bin(0, 0));
      step(20);
      start_frame();
      send_to_bin(100, 1);
      send_single(bank_bin(0, 2));
      wait_held();
      step(20 + trial);
      read_edges.delete();
      read_values.delete();
      reading = 1;
      fork
        begin
          repeat (trial % 3) begin
            ctl_drive_point();
          end
          read_continuously("across the last descriptor");
        end
        begin
          write_register(REG_LIST_LIMIT, 32'hFFFF);
          while (last_edge < start_edge) begin
            step();
          end
          l2_hold = 1;
          step(200);
          stop_reading();
        end
      join
      final_count = stalls.read(last_edge);
      foreach (read_edges[n]) begin
        if (read_edges[n] >= last_edge && read_values[n] !== final_count) begin
          fail($sformatf("STALL_CYCLES read at cycle %0d, after the last descriptor at cycle %0d, gives %0d, expected %0d",
                         read_edges[n], last_edge, read_values[n], final_count));
        end
        if (read_edges[n] >= last_edge && read_edges[n] < last_edge + 2) begin
          first_hits++;
          note($sformatf("read at cycle %0d, the first ctl_clk edge from the last descriptor, gives %0d", read_edges[n],
                         read_values[n]));
        end
      end
      if (!desc_valid || desc_ready) begin
        fail("scenario not reached: the next frame's descriptor does not wait during the drain");
      end
      l2_hold = 0;
      wait_done();
      expect_stall(final_count, "after the frame");
      step(100);
      expect_stall(final_count, "100 cycles after the frame, with a descriptor waiting");
      note($sformatf("last descriptor at cycle %0d, final count %0d", last_edge, final_count));

      // the waiting descriptor starts the next frame, which ends at once
      configure(32'hFFFF);
      start_frame();
      send_end();
      wait_sent();
      wait_done();
    end

    // Here the last descriptor is the only one, and it waits from before the START, so its
    // handshake ends the setup on a ctl_clk edge and a read can be taken at that very edge.
    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] value;
      logic [31:0] final_count;
      longint unsigned ar_edge;
      configure(32'hFFFF);
      send_end();
      send_single(bank_bin(0, 2));
      step(20);
      read_edges.delete();
      read_values.delete();
      reading = 1;
      fork
        start_frame();
        begin
          repeat (trial) begin
            ctl_drive_point();
          end
          read_continuously("around a last descriptor that ends the setup");
        end
        begin
          while (last_edge < start_edge || start_edge == 0) begin
            step();
          end
          step(60);
          stop_reading();
        end
      join
      final_count = stalls.read(last_edge);
      if (final_count == 0) begin
        fail("scenario not reached: no setup cycle before the last descriptor");
      end
      foreach (read_edges[n]) begin
        if (read_edges[n] >= last_edge && read_values[n] !== final_count) begin
          fail($sformatf("STALL_CYCLES read at cycle %0d, after the last descriptor at cycle %0d, gives %0d, expected %0d",
                         read_edges[n], last_edge, read_values[n], final_count));
        end
        if (read_edges[n] == last_edge) begin
          first_hits++;
          note($sformatf("read at cycle %0d, the edge of the last descriptor, gives %0d", read_edges[n], read_values[n]));
        end
      end
      wait_done();
      expect_stall(final_count, "after a frame of one descriptor");
      configure(32'hFFFF);
      start_frame();
      send_end();
      wait_sent();
      wait_done();
    end
    if (first_hits == 0) begin
      fail("scenario not reached: no read on the first ctl_clk edge from the last descriptor");
    end
  endtask

  // A core reset of 4 to 7 cycles, its pin falling at each phase while descriptors are held back,
  // with reads back to back across it.
  task automatic stage_core_reset();
    int earlier;
    int from;
    earlier = 0;
    from = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] value;
      longint unsigned ar_edge;
      configure(32'h0);
      start_frame();
      send_to_bin(100, 1);
      wait_held();
      step(30 + trial);
      read_edges.delete();
      read_values.delete();
      reading = 1;
      fork
        read_continuously("across a core reset");
        begin
          step(13 + trial % 3);
          rst_n = 0;
          step(4 + trial / 2);
          rst_n = 1;
          step(40);
          stop_reading();
        end
      join
      foreach (read_edges[n]) begin
        if (read_edges[n] >= reset_edge && read_values[n] !== 0) begin
          fail($sformatf("STALL_CYCLES read at cycle %0d, from the core reset at cycle %0d on, gives %0d", read_edges[n],
                         reset_edge, read_values[n]));
        end
        if (read_edges[n] < reset_edge && read_edges[n] + 6 >= reset_edge) begin
          earlier++;
          if (read_values[n] == 0) begin
            fail($sformatf("STALL_CYCLES read at cycle %0d, just before the core reset at cycle %0d, gives 0",
                           read_edges[n], reset_edge));
          end
        end
        if (read_edges[n] >= reset_edge && read_edges[n] < reset_edge + 2) begin
          from++;
        end
      end

      // 0 with a descriptor waiting until the next frame counts
      send_single(bank_bin(0, 0));
      step(50);
      expect_stall(0, "after the core reset, with a descriptor waiting");
      configure(32'hFFFF);
      start_frame();
      read_stall("in the next frame's setup", value, ar_edge);
      if (value == 0 || value !== 32'(ar_edge - start_edge - 1) && (first_accept_edge == 0 || first_accept_edge > ar_edge)) begin
        fail($sformatf("STALL_CYCLES read at cycle %0d after the core reset and a START at cycle %0d gives %0d", ar_edge,
                       start_edge, value));
      end
      send_end();
      wait_sent();
      wait_done();
    end
    note($sformatf("reads just before the reset took effect: %0d, at its first ctl_clk edge: %0d", earlier, from));
    if (earlier == 0 || from == 0) begin
      fail("scenario not reached: no read just before or at the core reset");
    end
  endtask

  // A read whose address has been taken meets a control reset. It gets no response, and the
  // count goes on through the reset.
  task automatic stage_ctl_reset();
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] ahead;
      logic [31:0] value;
      logic [1:0] response;
      longint unsigned ar_edge;
      longint unsigned release_edge;
      bit completed;
      configure(32'h0);
      start_frame();
      send_to_bin(100, 1);
      wait_held();
      read_stall("before the control reset", ahead, ar_edge);
      fork
        csr_read(REG_STALL_CYCLES, value, response, ar_edge, completed);
        begin
          ctl_drive_point();
          repeat (trial % 2) begin
            step();
          end
          ctl_rst_n = 0;
        end
      join
      if (completed) begin
        fail($sformatf("a read taken at cycle %0d completed across the control reset", ar_edge));
      end
      if (ar_edge == 0) begin
        fail("scenario not reached: the read address was not taken before the control reset");
      end
      step(2 * (3 + trial));
      ctl_drive_point();
      ctl_rst_n = 1;
      release_edge = edge_count;

      // the first access after the reset, then more
      read_stall("in the first cycle after the control reset", value, ar_edge, release_edge + 4);
      if (value <= ahead) begin
        fail($sformatf("STALL_CYCLES gives %0d after the control reset and %0d before it", value, ahead));
      end
      read_stall("after the control reset", value, ar_edge);
      write_register(REG_IRQ_ENABLE, 32'h7);
      write_register(REG_LIST_LIMIT, 32'hFFFF);
      wait_sent();
      wait_done();
      read_stall("after the frame", value, ar_edge);
      if (value !== stalls.read(last_edge)) begin
        fail($sformatf("STALL_CYCLES after the frame gives %0d, the model %0d", value, stalls.read(last_edge)));
      end
    end
  endtask

  // Every setup cycle with a descriptor waiting counts, and so does every cycle in which an
  // overflow holds descriptors back: the count then grows by exactly the cycles between reads.
  task automatic stage_setup_overflow();
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] value;
      logic [31:0] previous;
      longint unsigned ar_edge;
      longint unsigned previous_edge;
      logic [31:0] setup;
      configure(32'h0);
      send_single(bank_bin(0, 0));
      step(20);
      start_frame();
      while (first_accept_edge == 0 || first_accept_edge < start_edge) begin
        read_stall("in the setup", value, ar_edge);
        if ((first_accept_edge == 0 || first_accept_edge > ar_edge) && value !== 32'(ar_edge - start_edge - 1)) begin
          fail($sformatf("STALL_CYCLES read at cycle %0d, START's BVALID at cycle %0d, gives %0d in the setup",
                         ar_edge, start_edge, value));
        end
      end
      setup = 32'(first_accept_edge - start_edge - 2);
      expect_stall(setup, "after the setup");
      if (setup < 3) begin
        fail($sformatf("scenario not reached: %0d setup cycles", setup));
      end

      // the overflow
      send_to_bin(100, 1);
      wait_overflow();
      wait_held();
      read_stall("in the overflow", previous, previous_edge);
      for (int n = 0; n < 10; n++) begin
        step(7 * n);
        read_stall("in the overflow", value, ar_edge);
        if (value !== previous + 32'(ar_edge - previous_edge)) begin
          fail($sformatf("STALL_CYCLES grew from %0d to %0d between cycles %0d and %0d of an overflow", previous, value,
                         previous_edge, ar_edge));
        end
        previous = value;
        previous_edge = ar_edge;
      end
      note($sformatf("%0d setup cycles, %0d counted at cycle %0d in the overflow", setup, value, ar_edge));
      write_register(REG_LIST_LIMIT, 32'hFFFF);
      wait_sent();
      wait_done();
      read_stall("after the frame", value, ar_edge);
    end
  endtask

  // A descriptor waits while the block is idle, before the first START and after a frame, and
  // while the frame drains behind a held L2 port.
  task automatic stage_idle_drain();
    logic [31:0] final_count;
    logic [31:0] value;
    longint unsigned ar_edge;
    configure(32'hFFFF);
    send_single(bank_bin(0, 0));
    for (int n = 0; n < 6; n++) begin
      step(50);
      expect_stall(0, "before the first START, with a descriptor waiting");
    end
    l2_hold = 1;
    start_frame();
    send_to_bin(80, 1);
    send_single(bank_bin(0, 1));
    wait_held();
    for (int n = 0; n < 6; n++) begin
      step(50);
      read_stall("while L2 holds the frame", value, ar_edge);
    end
    l2_hold = 0;
    while (last_edge < start_edge) begin
      step();
    end
    l2_hold = 1;
    final_count = stalls.read(last_edge);
    for (int n = 0; n < 6; n++) begin
      step(50);
      expect_stall(final_count, "while the frame drains, with a descriptor waiting");
    end
    l2_hold = 0;
    wait_done();
    for (int n = 0; n < 6; n++) begin
      step(50);
      expect_stall(final_count, "after the frame, with a descriptor waiting");
    end
    if (!desc_valid || desc_ready) begin
      fail("scenario not reached: no descriptor waits after the frame");
    end
    note($sformatf("final count %0d", final_count));
    configure(32'hFFFF);
    start_frame();
    send_end();
    wait_sent();
    wait_done();
  endtask

  // The counter is set 16 below saturation while nothing stalls, then descriptors are held back.
  // It must stop at 0xFFFF_FFFF until a START, and again until a core reset. The counter is set
  // by a module that run.sh binds into this bench, so that the bench itself stays at the ports.
  localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;

  bit preset_request;
  bit preset_done;
  logic [31:0] preset_value;

  task automatic preset_counter(logic [31:0] value);
    if (desc_valid) begin
      fail("the counter is set while a descriptor waits");
    end
    preset_value = value;
    preset_done = 0;
    preset_request = 1;
    step(4);
    preset_request = 0;
    if (!preset_done) begin
      fail("the counter cannot be set: this stage needs tests/stall_counter/stall_preset.sv bound into the bench");
      return;
    end
    stalls.preset(edge_count, value);
  endtask

  task automatic stage_saturation();
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] value;
      longint unsigned ar_edge;
      configure(32'h0);
      start_frame();
      step(20);
      preset_counter(SATURATED - 16);
      expect_stall(SATURATED - 16, "after setting it");
      send_to_bin(100, 1);
      read_stall("approaching saturation", value, ar_edge);
      for (int n = 0; n < 200 && value != SATURATED; n++) begin
        if (value < SATURATED - 16) begin
          fail($sformatf("STALL_CYCLES gives %h near saturation", value));
          break;
        end
        read_stall("approaching saturation", value, ar_edge);
      end
      for (int n = 0; n < 10; n++) begin
        step(20);
        expect_stall(SATURATED, "saturated");
      end
      if (trial == 0) begin
        write_register(REG_LIST_LIMIT, 32'hFFFF);
        wait_sent();
        wait_done();
        expect_stall(SATURATED, "saturated after the frame");
        configure(32'hFFFF);
        send_single(bank_bin(0, 0));
        step(10);
        start_frame();
        read_stall("after the next START", value, ar_edge);
        if (value > 32'h100) begin
          fail($sformatf("STALL_CYCLES gives %h after the START that follows saturation", value));
        end
        send_end();
        wait_sent();
        wait_done();
      end else begin
        rst_n = 0;
        step(6);
        rst_n = 1;
        step(10);
        expect_stall(0, "after a core reset from saturation");
      end
    end
  endtask

  // Reads of STALL_CYCLES whose R beats wait for RREADY, the next address presented lead cycles
  // after the previous one is taken, so that it waits beside the beat. No address may be taken
  // before that beat's handshake, and each read returns the count of its own AR edge.
  task automatic reads_behind_waiting_beats(int count, int hold, int lead);
    longint unsigned ar_edges [$];
    longint unsigned valid_edges [$];
    longint unsigned r_edges [$];
    logic [31:0] values [$];
    logic [1:0] responses [$];
    bit address_taken;
    bit beat_taken;
    int waited;
    int since_taken;
    int beside;
    int moved;
    int cycles;
    waited = 0;
    since_taken = 0;
    beside = 0;
    moved = 0;
    cycles = 0;
    if (!(sequence_strobe && clk && ctl_clk)) begin
      ctl_drive_point();
    end
    csr_araddr = REG_STALL_CYCLES;
    csr_arvalid = 1;
    csr_rready = 0;
    while (r_edges.size() < count && cycles < 1000) begin
      ctl_sample_point();

      // address channel
      if (csr_arready && ar_edges.size() > r_edges.size()) begin
        fail($sformatf("ARREADY is high at cycle %0d while the read taken at cycle %0d has no R handshake",
                       edge_count + 1, ar_edges[r_edges.size()]));
      end
      if (csr_arvalid && csr_rvalid && !csr_rready) begin
        beside++;
      end
      address_taken = csr_arvalid && csr_arready;
      if (address_taken) begin
        ar_edges.push_back(edge_count + 1);
        since_taken = 0;
      end

      // data channel
      beat_taken = csr_rvalid && csr_rready;
      if (csr_rvalid && waited == 0) begin
        valid_edges.push_back(edge_count + 1);
      end
      if (beat_taken) begin
        r_edges.push_back(edge_count + 1);
        values.push_back(csr_rdata);
        responses.push_back(csr_rresp);
        waited = 0;
      end else if (csr_rvalid) begin
        waited++;
      end

      ctl_drive_point();
      cycles++;
      if (address_taken || !csr_arvalid) begin
        csr_arvalid = ar_edges.size() < count && since_taken >= lead;
        since_taken++;
      end
      csr_rready = waited >= hold;
    end
    csr_arvalid = 0;
    csr_rready = 0;
    if (r_edges.size() < count) begin
      fail($sformatf("%0d of %0d reads behind a waiting beat got no response", count - r_edges.size(), count));
    end

    // each read against the count of its own AR edge
    foreach (r_edges[n]) begin
      if (n > 0 && ar_edges[n] <= r_edges[n - 1]) begin
        fail($sformatf("read %0d taken at cycle %0d, before the R handshake of read %0d at cycle %0d", n, ar_edges[n],
                       n - 1, r_edges[n - 1]));
      end
      if (responses[n] != RESP_OKAY) begin
        fail($sformatf("STALL_CYCLES read taken at cycle %0d answered %0d", ar_edges[n], responses[n]));
      end else if (!stalls.known(ar_edges[n]) || values[n] !== stalls.read(ar_edges[n])) begin
        fail($sformatf("STALL_CYCLES read taken at cycle %0d, its beat waiting from cycle %0d to %0d, gives %0d, expected %0d",
                       ar_edges[n], valid_edges[n], r_edges[n], values[n], stalls.read(ar_edges[n])));
      end
      if (stalls.read(r_edges[n]) != stalls.read(ar_edges[n])) begin
        moved++;
      end
    end
    if (beside == 0 || moved < count) begin
      fail($sformatf("scenario not reached: %0d cycles with an address beside a waiting beat, %0d of %0d counts moved",
                     beside, moved, count));
    end
  endtask

  // The overflow holds the frame, so the count moves while each beat waits.
  task automatic stage_read_wait();
    int holds [6] = '{1, 2, 3, 5, 8, 13};
    for (int trial = 0; trial < 6; trial++) begin
      configure(32'h0);
      send_single(bank_bin(0, 0));
      step(20);
      start_frame();
      send_to_bin(100, 0);
      wait_held();
      step(trial);
      reads_behind_waiting_beats(4, holds[trial], trial % 3);
      note($sformatf("4 reads, beats held for %0d and addresses raised %0d ctl_clk cycles after the last was taken",
                     holds[trial], trial % 3));
      write_register(REG_LIST_LIMIT, 32'hFFFF);
      send_end();
      wait_sent();
      wait_done();
      expect_stall(stalls.read(last_edge), "after the frame");
    end
  endtask

  // Writes to every read-only register, checked against the reads on either side of them, and
  // for STALL_CYCLES and PRIM_COUNT against the model and the descriptors the bench has seen taken.
  localparam logic [11:0] READ_ONLY [5] = '{REG_STATUS, REG_CHUNKS_USED, REG_PRIM_COUNT, REG_ENTRY_COUNT,
                                            REG_STALL_CYCLES};
  localparam logic [31:0] WRITTEN [3] = '{32'h0, 32'hFFFF_FFFF, 32'h0000_0005};

  int frame_base;

  task automatic write_read_only(string when);
    logic [31:0] prims;
    foreach (READ_ONLY[r]) begin
      foreach (WRITTEN[w]) begin
        logic [31:0] previous;
        logic [31:0] value;
        logic [1:0] response;
        longint unsigned ar_edge;
        int accepted;
        accepted = accepted_count;
        if (READ_ONLY[r] == REG_STALL_CYCLES) begin
          read_stall($sformatf("before a write %s", when), previous, ar_edge);
        end else begin
          read_register(READ_ONLY[r], previous);
        end
        csr_write(READ_ONLY[r], WRITTEN[w], response);
        if (response != RESP_OKAY) begin
          fail($sformatf("write of %h to the read-only register at %h %s answered %0d", WRITTEN[w], READ_ONLY[r], when,
                         response));
        end
        if (READ_ONLY[r] == REG_STALL_CYCLES) begin
          read_stall($sformatf("after a write of %h %s", WRITTEN[w], when), value, ar_edge);
        end else begin
          read_register(READ_ONLY[r], value);
          if (value !== previous) begin
            fail($sformatf("register %h gives %h after a write of %h %s, and %h before it", READ_ONLY[r], value,
                           WRITTEN[w], when, previous));
          end
        end
        if (accepted_count != accepted) begin
          fail($sformatf("scenario not reached: a descriptor was taken around the write to %h %s", READ_ONLY[r], when));
        end
      end
    end
    read_register(REG_PRIM_COUNT, prims);
    if (prims !== 32'(accepted_count - frame_base)) begin
      fail($sformatf("PRIM_COUNT gives %0d %s, while %0d descriptors were taken in the frame", prims, when,
                     accepted_count - frame_base));
    end
  endtask

  task automatic stage_read_only_write();
    for (int trial = 0; trial < 2; trial++) begin
      configure(32'h0);
      send_single(bank_bin(0, 0));
      step(20);
      frame_base = accepted_count;
      start_frame();
      send_to_bin(100, 0);
      wait_overflow();
      wait_held();
      step(3 * trial);
      if (!stalls.counting) begin
        fail("scenario not reached: the frame is not counting");
      end
      write_read_only("while an overflow holds the frame");
      write_register(REG_LIST_LIMIT, 32'hFFFF);
      send_end();
      wait_sent();
      wait_done();
      write_read_only("after the frame");
      expect_stall(stalls.read(last_edge), "after the writes");
    end
  endtask

  // watchdog
  always @(posedge sample_strobe) begin : watchdog
    if (edge_count >= cycle_limit) begin
      $display("STAGE %s FAIL watchdog after %0d cycles", stage, edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin : main
    stalls = new();
    errors = 0;
    prim_counter = 0;
    accepted_count = 0;
    last_accept_edge = 0;
    source_taken = 0;
    l2_hold = 0;
    b_latency = 10;
    reading = 0;
    reader_running = 0;
    preset_request = 0;
    preset_done = 0;
    preset_value = 0;
    write_address = 0;
    write_data = 0;
    write_strobe = 0;
    bvalid_before = 0;
    pin_before = 0;
    core_pin = 0;
    ctl_pin = 0;
    start_edge = 0;
    first_accept_edge = 0;
    last_edge = 0;
    reset_edge = 0;
    starts = 0;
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
    if (!$value$plusargs("stage=%s", stage)) begin
      stage = "none";
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 200000;
    end
    step(8);
    rst_n = 1;
    ctl_rst_n = 1;
    step(8);

    case (stage)
      "start_edge": stage_start_edge();
      "last_descriptor": stage_last_descriptor();
      "core_reset": stage_core_reset();
      "ctl_reset": stage_ctl_reset();
      "setup_overflow": stage_setup_overflow();
      "idle_drain": stage_idle_drain();
      "saturation": stage_saturation();
      "read_wait": stage_read_wait();
      "read_only_write": stage_read_only_write();
      default: fail($sformatf("no stage named %s", stage));
    endcase
    step(4);

    if (l2_errors != 0 || csr_errors != 0) begin
      fail($sformatf("protocol monitors: %0d L2 and %0d control port errors", l2_errors, csr_errors));
    end
    if (errors == 0) begin
      $display("STAGE %s PASS", stage);
      $display("BENCH PASS");
    end else begin
      $display("STAGE %s FAIL %0d errors, first: %s", stage, errors, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
