module directed_tb;

  import binner_model::*;
  import directed_stimulus::*;

  // bank of the running scenario, with its bins 0, 1 and 2 as X, Y and C
  int focus_bank;
  int x_bin;
  int y_bin;
  int c_bin;

  // queue depth of the design as built
  localparam int QUEUE_DEPTH = 4;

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

  // Outputs must be idle from the third low edge of a reset to its first high edge, and the
  // monitors take that window from this history.
  int core_low_edges;
  int core_high_edges;
  bit core_long_run;
  bit core_quiet;
  int ctl_low_edges;
  int ctl_high_edges;
  bit ctl_long_run;
  bit ctl_quiet;

  always @(posedge clk) begin : core_history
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
    if (rst_n && core_high_edges > 2 && !l2_bready) begin
      fail("l2_bready is low outside reset");
    end
    if (ctl_quiet && csr_irq) begin
      fail("csr_irq is high while the control domain is in reset");
    end
  end

  // frame state
  frame_model frame;
  list_checker lists;
  bit frame_running;
  int frame_number;
  int prim_counter;

  // the core reset window, in which macro activity belongs to no frame
  bit core_resetting;
  longint unsigned reset_window_end;

  function automatic int new_prim();
    prim_counter++;
    return prim_counter;
  endfunction

  // primitives and cycles of the running stage
  int p [$];
  int stream [$];
  int x [$];
  int y [$];
  int w [$];
  int v [$];
  int burst [$];
  int link_bin;
  int wait_bin;
  longint unsigned release_edge;

  // Named points of a stage, at which the macro probe of the directed build runs its checks.
  // Every name is kept, so that the probe of each bank handles each point once.
  string points [$];
  int point_banks [$];
  event point_marked;

  function automatic void mark(string name);
    points.push_back(name);
    point_banks.push_back(focus_bank);
    -> point_marked;
  endfunction

  function automatic void focus(int bank);
    focus_bank = bank;
    x_bin = bank_bin(bank, 0);
    y_bin = bank_bin(bank, 1);
    c_bin = bank_bin(bank, 2);
  endfunction

  // descriptor source
  typedef struct {
    logic [127:0] data;
    bit last;
  } item_t;

  item_t source [$];
  bit source_taken;
  longint unsigned prim_accepted [int];
  int accepted_count;
  longint unsigned last_accept_edge;

  always @(posedge sample_strobe) begin : intake_observe
    if (desc_valid && desc_ready) begin
      source_taken = 1;
      if (!frame_running) begin
        fail($sformatf("descriptor of primitive %0d accepted outside a frame", desc_data[21:0]));
      end else begin
        frame.add(desc_data);
        prim_accepted[int'(desc_data[21:0])] = edge_count + 1;
        accepted_count++;
        last_accept_edge = edge_count + 1;
      end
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

  function automatic int send_single(int bin, bit last = 0);
    item_t item;
    int prim;
    prim = new_prim();
    item.data = single_entry(bin, prim);
    item.last = last;
    source.push_back(item);
    return prim;
  endfunction

  function automatic void send_end();
    item_t item;
    item.data = empty_descriptor(new_prim());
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
  typedef struct {
    logic [39:0] address;
    longint unsigned at_edge;
  } address_item_t;

  typedef struct {
    logic [255:0] data;
    longint unsigned at_edge;
  } data_item_t;

  typedef struct {
    longint unsigned due;
    logic [1:0] response;
    int index;
    bit presented;
  } response_item_t;

  address_item_t aw_queue [$];
  data_item_t w_queue [$];
  response_item_t b_queue [$];
  bit l2_hold;
  int b_latency;
  int b_hold_from;
  int b_error_index;
  int frame_write_count;
  int responses_given;
  longint unsigned error_edge;
  longint unsigned l2_prim_edge [int];

  function automatic void l2_store(logic [39:0] address, logic [255:0] data, longint unsigned at_edge);
    if (!frame_running) begin
      fail($sformatf("L2 write to %h outside a frame", address));
      return;
    end
    if (!lists.store(address, data)) begin
      fail($sformatf("L2 block %h written twice in one frame", address));
    end
    frame_write_count++;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [31:0] entry;
      entry = data[32 * slot +: 32];
      if (entry[31:30] != 2'b00 && !l2_prim_edge.exists(int'(entry[21:0]))) begin
        l2_prim_edge[int'(entry[21:0])] = at_edge;
      end
    end
  endfunction

  always @(posedge sample_strobe) begin : l2_observe
    address_item_t address_item;
    data_item_t data_item;
    response_item_t response_item;
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
    end else begin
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
      if (l2_bvalid && l2_bready && b_queue.size() > 0) begin
        if (b_queue[0].response != RESP_OKAY) begin
          error_edge = edge_count + 1;
        end
        void'(b_queue.pop_front());
        responses_given++;
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        address_item = aw_queue.pop_front();
        data_item = w_queue.pop_front();
        l2_store(address_item.address, data_item.data, data_item.at_edge);
        response_item.due = (address_item.at_edge > data_item.at_edge ? address_item.at_edge : data_item.at_edge)
                          + b_latency;
        response_item.index = frame_write_count - 1;
        response_item.response = frame_write_count - 1 == b_error_index ? RESP_SLVERR : RESP_OKAY;
        response_item.presented = 0;
        b_queue.push_back(response_item);
      end
    end
  end

  always @(negedge clk) begin : l2_drive
    l2_awready = rst_n && !l2_hold;
    l2_wready = rst_n && !l2_hold;
    if (rst_n && b_queue.size() > 0
        && (b_queue[0].presented || b_queue[0].due <= edge_count + 1 && b_queue[0].index < b_hold_from)) begin
      b_queue[0].presented = 1;
      l2_bvalid = 1;
      l2_bresp = b_queue[0].response;
    end else begin
      l2_bvalid = 0;
      l2_bresp = RESP_OKAY;
    end
  end

  // control port master, one transaction at a time
  longint unsigned csr_response_edge;

  task automatic csr_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response,
                           input longint unsigned after_edge = 0);
    bit address_done;
    bit data_done;
    bit completed;
    int cycles;
    address_done = 0;
    data_done = 0;
    completed = 0;
    cycles = 0;
    response = RESP_DECERR;
    do begin
      ctl_drive_point();
    end while (edge_count < after_edge);
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_bready = 1;
    while (!completed) begin
      csr_awvalid = !address_done;
      csr_wvalid = !data_done;
      ctl_sample_point();
      address_done = address_done || csr_awvalid && csr_awready;
      data_done = data_done || csr_wvalid && csr_wready;
      if (csr_bvalid && csr_bready) begin
        response = csr_bresp;
        completed = 1;
        csr_response_edge = edge_count + 1;
      end
      ctl_drive_point();
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("write to %h got no response", address));
        break;
      end
    end
    csr_awvalid = 0;
    csr_wvalid = 0;
    csr_bready = 0;
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input longint unsigned after_edge = 0);
    bit address_done;
    bit completed;
    int cycles;
    address_done = 0;
    completed = 0;
    cycles = 0;
    data = 0;
    response = RESP_DECERR;
    do begin
      ctl_drive_point();
    end while (edge_count < after_edge);
    csr_araddr = address;
    csr_rready = 1;
    while (!completed) begin
      csr_arvalid = !address_done;
      ctl_sample_point();
      address_done = address_done || csr_arvalid && csr_arready;
      if (csr_rvalid && csr_rready) begin
        data = csr_rdata;
        response = csr_rresp;
        completed = 1;
      end
      ctl_drive_point();
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("read of %h got no response", address));
        break;
      end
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

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name,
                                 longint unsigned after_edge = 0);
    logic [31:0] value;
    logic [1:0] response;
    csr_read(address, value, response, after_edge);
    if (response != RESP_OKAY || value !== expected) begin
      fail($sformatf("%s reads %h with response %0d, expected %h", name, value, response, expected));
    end
  endtask

  // frames
  task automatic configure(logic [39:0] base, logic [2:0] irq_enable);
    write_register(REG_LIST_BASE_LO, base[31:0]);
    write_register(REG_LIST_BASE_HI, 32'(base[39:32]));
    write_register(REG_LIST_LIMIT, 32'h0000_FFFF);
    write_register(REG_IRQ_ENABLE, 32'(irq_enable));
  endtask

  function automatic void begin_frame(logic [39:0] base);
    frame.clear();
    frame_number++;
    lists.begin_frame(frame_number, base);
    mark("frame_start");
    frame_write_count = 0;
    responses_given = 0;
    l2_prim_edge.delete();
    prim_accepted.delete();
    accepted_count = 0;
    frame_running = 1;
  endfunction

  task automatic start_frame(logic [39:0] base, longint unsigned after_edge = 0);
    logic [1:0] response;
    begin_frame(base);
    csr_write(REG_CTRL, 32'h1, response, after_edge);
    if (response != RESP_OKAY) begin
      fail($sformatf("START answered %0d", response));
    end
  endtask

  task automatic open_frame(logic [39:0] base, logic [2:0] irq_enable = 3'b001);
    configure(base, irq_enable);
    start_frame(base);
  endtask

  longint unsigned done_edge;

  task automatic wait_done(int limit);
    logic [31:0] status;
    logic [1:0] response;
    longint unsigned give_up;
    give_up = edge_count + longint'(limit);
    do begin
      step(16);
      csr_read(REG_STATUS, status, response);
    end while (!status[STATUS_DONE] && edge_count < give_up);
    done_edge = edge_count;
    if (!status[STATUS_DONE]) begin
      fail($sformatf("frame not done after %0d cycles, STATUS %h, %0d of %0d descriptors taken", limit, status,
                     accepted_count, accepted_count + source.size()));
    end
  endtask

  task automatic close_frame(logic [31:0] irq_expected = 32'h1, bit l2_error = 0);
    logic [31:0] value;
    logic [1:0] response;
    wait_done(40000);
    step(4);
    frame_running = 0;

    // every list against the expected entries
    lists.walk(frame, frame_write_count);
    foreach (lists.problems[index]) begin
      fail($sformatf("frame %0d: %s", frame_number, lists.problems[index]));
    end
    mark("frame_end");

    // registers and pointer windows
    expect_register(REG_STATUS, status_after_frame(l2_error), "STATUS after the frame");
    expect_register(REG_PRIM_COUNT, 32'(frame.prims), "PRIM_COUNT");
    expect_register(REG_ENTRY_COUNT, 32'(frame.entries), "ENTRY_COUNT");
    expect_register(REG_CHUNKS_USED, 32'(frame.chunks()), "CHUNKS_USED");
    expect_register(REG_IRQ_STATUS, irq_expected, "IRQ_STATUS after the frame");
    write_register(REG_IRQ_STATUS, 32'h7);
    for (int bin = 0; bin < BINS; bin++) begin
      csr_read(REG_HEAD + 12'(4 * bin), value, response);
      if (response != RESP_OKAY || value != lists.head_seen[bin]) begin
        fail($sformatf("HEAD[%0d] reads %h with response %0d, the head table holds %h", bin, value, response,
                       lists.head_seen[bin]));
      end
      csr_read(REG_TAIL + 12'(4 * bin), value, response);
      if (response != RESP_OKAY || value != lists.tail_expected[bin]) begin
        fail($sformatf("TAIL[%0d] reads %h with response %0d, expected %h", bin, value, response,
                       lists.tail_expected[bin]));
      end
    end
    note($sformatf("frame %0d: %0d primitives, %0d entries, %0d L2 writes, %0d chunks", frame_number, frame.prims,
                   frame.entries, frame_write_count, frame.chunks()));
  endtask

  // resets of one domain alone, pin changes at a drive point
  task automatic core_reset(int cycles);
    rst_n = 0;
    core_resetting = 1;
    frame_running = 0;
    step(cycles);
    rst_n = 1;
    reset_window_end = edge_count + 2;
    core_resetting = 0;
  endtask

  // X, Y and C filled to slot 7, then quiet
  task automatic preload();
    for (int n = 0; n < 7; n++) begin
      void'(send_single(x_bin));
    end
    for (int n = 0; n < 5; n++) begin
      void'(send_single(y_bin));
    end
    for (int n = 0; n < 3; n++) begin
      void'(send_single(c_bin));
    end
    wait_sent();
    step(30);
  endtask

  // P1 to P3 complete X, Y and C, and the rest go into C from slot 0
  task automatic complete_and_follow(int count_into_c);
    p.delete();
    p.push_back(0);
    p.push_back(send_single(x_bin));
    p.push_back(send_single(y_bin));
    p.push_back(send_single(c_bin));
    for (int n = 0; n < count_into_c; n++) begin
      p.push_back(send_single(c_bin));
    end
  endtask

  function automatic int other_bin(int n);
    return bank_bin(focus_bank, 3 + n % 29);
  endfunction

  // stages
  task automatic stage_starve();
    open_frame(40'h01_0000_0000);
    preload();
    complete_and_follow(3);
    stream.delete();
    for (int n = 0; n < 100; n++) begin
      stream.push_back(send_single(other_bin(n), n == 99));
    end
    wait_sent();
    close_frame();
  endtask

  task automatic merge_bank();
    open_frame(40'h01_0000_0000);
    preload();
    complete_and_follow(8);
    wait_sent();
    step(40);
    send_end();
    wait_sent();
    close_frame();
  endtask

  task automatic store_full_bank();
    int order [$];
    int taken;
    x.delete();
    y.delete();
    burst.delete();
    l2_hold = 1;
    open_frame(40'h01_0000_0000);
    for (int n = 0; n < 60; n++) begin
      if (n == 40) begin
        for (int e = 0; e < 6; e++) begin
          y.push_back(send_single(y_bin));
          order.push_back(y[e]);
        end
      end
      if (n == 46) begin
        for (int e = 6; e < 8; e++) begin
          y.push_back(send_single(y_bin));
          order.push_back(y[e]);
        end
      end
      x.push_back(send_single(x_bin));
      order.push_back(x[n]);
    end
    step(300);
    mark("held");

    // Blocks 0 to 3 of X are held by L2, and the drains of its block 4 and of Y's block 0 wait
    // for buffers. Slots 0 to 5 of X's block 5 and slots 0 and 1 of Y's block 1 fill the store,
    // so slot 6 of X waits at the landing buffer head with slot 7 behind it. The intake therefore
    // takes at least that many and a full queue, one a cycle from the first.
    taken = 0;
    while (taken < order.size() && prim_accepted.exists(order[taken])
           && prim_accepted[order[taken]] == prim_accepted[order[0]] + taken) begin
      taken++;
    end
    if (taken < 56 + QUEUE_DEPTH) begin
      fail($sformatf("the intake took %0d descriptors one a cycle while L2 stalls, fewer than the %0d that the bank, its store, its landing buffer and its queue hold",
                     taken, 56 + QUEUE_DEPTH));
    end
    note($sformatf("the intake took %0d descriptors one a cycle while L2 stalls", taken));
    for (int n = 40; n < 47; n++) begin
      if (!prim_accepted.exists(x[n])) begin
        fail($sformatf("scenario not reached: entry %0d of X should be taken while L2 stalls", n));
      end
    end
    if (accepted_count >= order.size()) begin
      fail("scenario not reached: every descriptor was taken while the store was full");
    end

    release_edge = edge_count;
    l2_hold = 0;
    wait_sent();
    step(40);
    mark("released");
    for (int n = 0; n < 24; n++) begin
      burst.push_back(send_single(x_bin));
    end
    wait_sent();
    step(30);
    mark("burst");
    send_end();
    wait_sent();
    close_frame();
  endtask

  task automatic complete_wait_bank();
    open_frame(40'h01_0000_0000);

    // slot 6 of C spilled, and slot 7 arriving after word 3 has been read
    preload();
    complete_and_follow(7);
    stream.delete();
    for (int n = 0; n < 20; n++) begin
      stream.push_back(send_single(other_bin(n)));
    end
    p.push_back(send_single(c_bin));
    for (int n = 20; n < 30; n++) begin
      stream.push_back(send_single(other_bin(n)));
    end
    wait_sent();
    step(40);
    mark("c_done");

    // block 31 of a chunk completing at slot 6 with slots 0 to 5 in the store
    link_bin = bank_bin((focus_bank + 1) % BANKS, 0);
    w.delete();
    for (int n = 0; n < 208; n++) begin
      w.push_back(send_single(link_bin));
    end
    wait_sent();
    step(40);
    l2_hold = 1;
    for (int n = 208; n < 255; n++) begin
      w.push_back(send_single(link_bin));
    end
    step(200);
    mark("link_held");
    for (int n = 248; n < 255; n++) begin
      if (!prim_accepted.exists(w[n])) begin
        fail($sformatf("scenario not reached: entry %0d of block 31 should be taken while L2 stalls", n - 248));
      end
    end
    release_edge = edge_count;
    l2_hold = 0;
    for (int n = 0; n < 5; n++) begin
      w.push_back(send_single(link_bin));
    end
    wait_sent();
    step(40);
    mark("link_done");

    // Blocks 1 to 4 of Y are held by L2 and block 5's drain waits for a buffer, so slots 0 to 6
    // of block 6 are spilled and slot 7 waits. L2 then takes one block, so that block 5 drains
    // and slot 7 completes block 6 while L2 stalls again. Block 6's drain waits for a buffer with
    // its last entries marked in the store, through free cycles and the spills of block 7.
    wait_bin = y_bin;
    v.delete();
    l2_hold = 1;
    for (int n = 0; n < 48; n++) begin
      v.push_back(send_single(wait_bin));
    end
    wait_sent();
    step(100);
    l2_hold = 0;
    step();
    l2_hold = 1;
    step(60);
    for (int n = 48; n < 53; n++) begin
      v.push_back(send_single(wait_bin));
    end
    wait_sent();
    step(100);
    mark("wait_held");
    release_edge = edge_count;
    l2_hold = 0;
    for (int n = 53; n < 56; n++) begin
      v.push_back(send_single(wait_bin, n == 55));
    end
    wait_sent();
    close_frame();
  endtask

  task automatic flush_spill_bank();
    x.delete();
    l2_hold = 1;
    open_frame(40'h01_0000_0000);
    for (int n = 0; n < 42; n++) begin
      x.push_back(send_single(x_bin, n == 41));
    end
    wait_sent();
    step(60);
    mark("held");
    release_edge = edge_count;
    l2_hold = 0;
    close_frame();
  endtask

  // The spill store's scenarios run in every bank, one frame each, because a fault in one bank's
  // instance shows nowhere else.
  task automatic every_bank();
    for (int bank = 0; bank < BANKS; bank++) begin
      focus(bank);
      case (stage)
        "merge": merge_bank();
        "store_full": store_full_bank();
        "complete_wait": complete_wait_bank();
        "flush_spill": flush_spill_bank();
        default: ;
      endcase
      // The probe reads the stage's queues at this point, so they must not be cleared for the
      // next bank in the same time step.
      mark("bank_end");
      step();
    end
    focus(0);
  endtask

  task automatic stage_drain_wrap();
    int first [4];
    int second [4];
    l2_hold = 1;
    open_frame(40'h01_0000_0000);
    for (int n = 0; n < 4; n++) begin
      first[n] = bin_with_start(0, 7, n);
      second[n] = bin_with_start(0, 6, n);
    end

    // drains 0 to 3 are taken by the writer while L2 stalls
    for (int n = 0; n < 4; n++) begin
      void'(send_single(first[n]));
    end
    wait_sent();
    step(20);

    // drains 4 to 11 wait in every drain slot, n and n + 3 for buffer n mod 3
    for (int n = 0; n < 4; n++) begin
      for (int e = 0; e < 8; e++) begin
        void'(send_single(first[n]));
      end
    end
    for (int n = 0; n < 4; n++) begin
      void'(send_single(second[n]));
      void'(send_single(second[n]));
    end
    send_end();
    wait_sent();
    step(60);
    mark("held");
    l2_hold = 0;
    close_frame();
  endtask

  // bank 0 with slots 0 to 6 of X's block 5 in the store and three drains waiting, L2 stalled
  task automatic stall_bank0(bit with_end);
    x.delete();
    for (int n = 0; n < 32; n++) begin
      x.push_back(send_single(x_bin));
    end
    void'(send_single(bin_with_start(0, 7, 0)));
    void'(send_single(bin_with_start(0, 7, 1)));
    for (int n = 32; n < 52; n++) begin
      x.push_back(send_single(x_bin));
    end
    if (with_end) begin
      send_end();
    end
    step(250);
    mark("held");
    for (int n = 40; n < 47; n++) begin
      if (!prim_accepted.exists(x[n])) begin
        fail($sformatf("scenario not reached: entry %0d of X should be taken while L2 stalls", n));
      end
    end
  endtask

  task automatic stage_core_reset();
    longint unsigned first_allowed;
    longint unsigned rise_edge;
    l2_hold = 1;
    open_frame(40'h01_0000_0000, 3'b111);
    stall_bank0(0);

    // The synchronizer releases the core two edges after the pin rises. A START is executed one
    // ctl_clk cycle after its handshake, so its address and data go out while the core is still
    // in reset, for execution at the first ctl_clk edge after the release.
    rise_edge = edge_count + 4;
    first_allowed = rise_edge + 3 + ((rise_edge + 3) % 2 == 0 ? 1 : 0);
    fork
      core_reset(4);
      begin
        step(1);
        start_frame(40'h01_0000_0000, first_allowed - 4);
      end
    join
    if (csr_response_edge != first_allowed + 2) begin
      fail($sformatf("the START response came at cycle %0d, not one ctl_clk cycle after cycle %0d", csr_response_edge,
                     first_allowed));
    end
    l2_hold = 0;

    // The second frame runs in bank 1, so that an entry left in bank 0's store by the reset never
    // leaves it and holds up DONE.
    focus(1);
    preload();
    complete_and_follow(8);
    wait_sent();
    step(40);
    send_end();
    wait_sent();
    close_frame();
    focus(0);
    note($sformatf("rst_n rose after cycle %0d and the START was executed at cycle %0d", rise_edge, first_allowed));
  endtask

  task automatic stage_ctl_reset();
    longint unsigned reset_start;
    longint unsigned reset_end;
    l2_hold = 1;
    open_frame(40'h01_0000_0000, 3'b111);
    stall_bank0(1);

    // the first response is an error, and the others wait until the control domain is back
    b_error_index = 0;
    b_hold_from = 1;
    ctl_drive_point();
    ctl_rst_n = 0;
    reset_start = edge_count;
    step(10);
    l2_hold = 0;
    step(300);
    if (responses_given != 1 || frame_write_count < 10) begin
      fail($sformatf("scenario not reached: %0d responses and %0d writes during the control reset", responses_given,
                     frame_write_count));
    end
    ctl_drive_point();
    ctl_rst_n = 1;
    reset_end = edge_count + 4;

    // an access in the first cycle after the reset, then the cleared registers
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the control reset", reset_end);
    expect_register(REG_STATUS, 32'h12, "STATUS after the control reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the control reset");
    expect_register(REG_LIST_BASE_LO, 32'h0, "LIST_BASE_LO after the control reset");
    write_register(REG_IRQ_ENABLE, 32'h7);
    b_hold_from = 32'h7FFF_FFFF;
    close_frame(32'h1, 1);
    if (irq_rises != 1) begin
      fail($sformatf("csr_irq rose %0d times, expected once for done", irq_rises));
    end
    note($sformatf("control reset from cycle %0d to %0d with the L2 error response at cycle %0d, STATUS read done at cycle %0d",
                   reset_start, reset_end, error_edge, done_edge));
  endtask

  task automatic stage_gate();
    int gate_bins [5];
    int last_prim;
    l2_hold = 1;
    open_frame(40'h01_0000_0000);
    for (int n = 0; n < 4; n++) begin
      gate_bins[n] = bin_with_start(0, 7, n);
      void'(send_single(gate_bins[n]));
    end
    gate_bins[4] = bin_with_start(0, 6, 0);
    void'(send_single(gate_bins[4]));
    last_prim = send_single(gate_bins[4]);
    wait_sent();
    step(30);
    mark("held");

    // traffic for banks 1 to 7 only
    for (int n = 0; n < 1000; n++) begin
      void'(send_single(bank_bin(1 + n % 7, (n / 7) % 32), n == 999));
    end
    step(100);
    release_edge = edge_count;
    l2_hold = 0;
    wait_sent();
    close_frame();
    if (!l2_prim_edge.exists(last_prim) || l2_prim_edge[last_prim] > release_edge + 300) begin
      fail($sformatf("bank 0's fifth block reached L2 %0d cycles after L2 was released",
                     l2_prim_edge.exists(last_prim) ? l2_prim_edge[last_prim] - release_edge : -1));
    end else if (l2_prim_edge[last_prim] > last_accept_edge) begin
      fail("bank 0's fifth block reached L2 only after the last descriptor");
    end else begin
      note($sformatf("bank 0's fifth block reached L2 %0d cycles after L2 was released, %0d before the last descriptor",
                     l2_prim_edge[last_prim] - release_edge, last_accept_edge - l2_prim_edge[last_prim]));
    end
  endtask

  task automatic stage_two_frames();
    int only_first;
    only_first = bank_bin(0, 20);
    for (int number = 0; number < 2; number++) begin
      open_frame(number == 0 ? 40'h01_0000_0000 : 40'h02_0004_0000);
      preload();
      complete_and_follow(8);
      if (number == 0) begin
        for (int n = 0; n < 3; n++) begin
          void'(send_single(only_first));
        end
      end
      wait_sent();
      step(40);
      send_end();
      wait_sent();
      close_frame();
      if (number == 1 && lists.head_seen[only_first] != NO_BLOCK) begin
        fail($sformatf("bin %0d has head %h in the second frame", only_first, lists.head_seen[only_first]));
      end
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
    frame = new();
    lists = new();
    frame_running = 0;
    frame_number = 0;
    prim_counter = 0;
    core_resetting = 1;
    reset_window_end = 0;
    errors = 0;
    focus(0);
    l2_hold = 0;
    b_latency = 10;
    b_hold_from = 32'h7FFF_FFFF;
    b_error_index = -1;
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
    reset_window_end = edge_count + 2;
    core_resetting = 0;
    step(8);

    case (stage)
      "starve": stage_starve();
      "merge", "store_full", "complete_wait", "flush_spill": every_bank();
      "drain_wrap": stage_drain_wrap();
      "core_reset": stage_core_reset();
      "ctl_reset": stage_ctl_reset();
      "gate": stage_gate();
      "two_frames": stage_two_frames();
      default: fail($sformatf("no stage named %s", stage));
    endcase
    mark("end");
    step();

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
