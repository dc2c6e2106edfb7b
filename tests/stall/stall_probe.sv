package stall_probe_pkg;

  // append causes of one bank in one cycle
  localparam int APPEND_FLOWING = 0;
  localparam int APPEND_WAITING_DRAIN = 1;
  localparam int APPEND_DRAIN_READING = 2;
  localparam int APPEND_READ_PORT = 3;
  localparam int APPEND_SPILL_FULL = 4;
  localparam int APPEND_BIN_SPILLED = 5;
  localparam int APPEND_SLOT_WAITING = 6;
  localparam int APPEND_SLOT_READING = 7;
  localparam int APPEND_GATE = 8;
  localparam int APPEND_FLUSH_SPILLED = 9;
  localparam int APPEND_FLUSH = 10;
  localparam int APPEND_UNKNOWN = 11;
  localparam int APPEND_QUEUE = 12;
  localparam int APPEND_CAUSES = 13;

  // causes that only a bank with a spill store can show
`ifdef STALL_SPILL
  localparam bit SPILL_STORE = 1'b1;
`else
  localparam bit SPILL_STORE = 1'b0;
`endif
  localparam int SPILL_LIMIT = 8;
  localparam int DRAIN_LIMIT = 8;

  // why the buffer that a waiting drain needs is not free
  localparam int BUFFER_NONE = 0;
  localparam int BUFFER_HANDOFF = 1;
  localparam int BUFFER_DRAINING = 2;
  localparam int BUFFER_POINTER_ORDER = 3;
  localparam int BUFFER_TAIL_HAZARD = 4;
  localparam int BUFFER_CHUNK = 5;
  localparam int BUFFER_POINTER_ARBITER = 6;
  localparam int BUFFER_POINTER_STAGES = 7;
  localparam int BUFFER_OUTPUT_ORDER = 8;
  localparam int BUFFER_OUTPUT_ARBITER = 9;
  localparam int BUFFER_MASTER_FULL = 10;
  localparam int BUFFER_MASTER_QUEUE = 11;
  localparam int BUFFER_L2_NOT_READY = 12;
  localparam int BUFFER_OUTSTANDING = 13;
  localparam int BUFFER_LOADING = 14;
  localparam int BUFFER_CAUSES = 15;

  // state of the front in the cycle before a refusal
  localparam int FRONT_FLOWING = 0;
  localparam int FRONT_HOLD = 1;
  localparam int FRONT_WALKING = 2;
  localparam int FRONT_GATE = 3;
  localparam int FRONT_FLUSH = 4;
  localparam int FRONT_UNKNOWN = 5;

  typedef struct packed {
    logic [3:0] cause;
    logic [1:0] buffer;
    logic handoff;
    logic [3:0] drain_size;
    logic [3:0] slots;
    logic [3:0] waiting_bins;
    logic append;
    logic [4:0] bin;
    logic spilled;
    logic [1:0] merged;
    logic free_write;
    logic [3:0] spill_size;
    logic [SPILL_LIMIT-1:0] spill_held;
    logic [SPILL_LIMIT-1:0] spill_writable;
    logic [SPILL_LIMIT-1:0] spill_written;
    logic [SPILL_LIMIT-1:0] spill_given;
  } bank_report_t;

  function automatic bit spill_only(int cause);
    return cause == APPEND_SPILL_FULL || cause == APPEND_BIN_SPILLED || cause == APPEND_FLUSH_SPILLED;
  endfunction

  function automatic string append_name(int cause);
    case (cause)
      APPEND_WAITING_DRAIN: return "unread word of a waiting drain";
      APPEND_DRAIN_READING: return "unread word, drain reading";
      APPEND_READ_PORT: return "unread word, read port busy";
      APPEND_SPILL_FULL: return "unread word, spill store full";
      APPEND_BIN_SPILLED: return "completing, own bin spilled";
      APPEND_SLOT_WAITING: return "no drain slot, oldest waiting";
      APPEND_SLOT_READING: return "no drain slot, drains reading";
      APPEND_GATE: return "bank clock gate closed";
      APPEND_FLUSH_SPILLED: return "flush, bin spilled";
      APPEND_FLUSH: return "bank flushing";
      APPEND_UNKNOWN: return "bank stall, other";
      APPEND_QUEUE: return "queue or crossbar";
      default: return "flowing";
    endcase
  endfunction

  function automatic string buffer_name(int cause);
    case (cause)
      BUFFER_HANDOFF: return "buffer claimed, first word in flight";
      BUFFER_DRAINING: return "earlier block still draining";
      BUFFER_POINTER_ORDER: return "pointer: older block of bank";
      BUFFER_TAIL_HAZARD: return "pointer: tail write hazard";
      BUFFER_CHUNK: return "pointer: no chunk";
      BUFFER_POINTER_ARBITER: return "pointer: other banks granted";
      BUFFER_POINTER_STAGES: return "pointer pipeline stages";
      BUFFER_OUTPUT_ORDER: return "output: older block of bank";
      BUFFER_OUTPUT_ARBITER: return "output: other banks granted";
      BUFFER_MASTER_FULL: return "L2 master queue full";
      BUFFER_MASTER_QUEUE: return "L2 master: block ahead";
      BUFFER_L2_NOT_READY: return "L2 not ready";
      BUFFER_OUTSTANDING: return "outstanding limit";
      BUFFER_LOADING: return "loading, released next cycle";
      default: return "none";
    endcase
  endfunction

endpackage

module stall_bank_tap
  import binner_pkg::*;
  import stall_probe_pkg::*;
#(
  parameter int DRAINS = 4,
  parameter int SPILLS = 0
) (
  input  logic rst,
  input  logic in_valid,
  input  queue_entry_t in_data,
  input  logic in_pop,
  input  logic bank_on,
  input  logic flush_scan,
  input  logic flush_wait,
  input  logic conflict,
  input  logic complete,
  input  logic can_start,
  input  logic take_entry,
`ifdef STALL_SPILL
  input  logic take_write,
  input  logic take_spill,
  input  logic [SPILLS-1:0] spill_valid,
  input  logic [SPILLS-1:0] spill_ready,
  input  logic [SPILLS-1:0] spill_merge,
  input  logic [SPILLS-1:0] spill_pick,
  input  logic [SPILLS-1:0] spill_fetch,
  input  logic bin_spilled,
  input  logic spill_room,
`endif
  input  logic [1:0] select_word,
  input  logic [DRAINS-1:0] pending_valid,
  input  logic [DRAINS-1:0][BIN_WIDTH-1:0] pending_bin,
  input  logic [DRAINS-1:0][1:0] pending_word,
  input  logic [DRAINS-1:0][BUFFER_WIDTH-1:0] pending_buffer,
  input  logic [DRAINS-1:0][DRAINS-1:0] pending_older,
  input  logic [DRAINS-1:0] advance,
  input  logic [BUFFERS-1:0] buffer_ready,
  input  logic [BUFFERS-1:0] buffer_free,
  input  logic [BUFFERS-1:0] buffer_taken,
  input  logic [BUFFERS-1:0] buffer_seen_busy
);

  bank_report_t report;

  int blocker;
  int oldest;
  logic blocker_found;
  logic oldest_found;
  logic [BINS_PER_BANK-1:0] waiting_set;

  // spill store, where the bank has one
  logic store_full;
  logic own_spilled;
  logic [SPILL_LIMIT-1:0] held;
  logic [SPILL_LIMIT-1:0] writable;
  logic [SPILL_LIMIT-1:0] written;
  logic [SPILL_LIMIT-1:0] given;
  logic [1:0] merged;
  logic free_write;
  logic spilled;

  initial begin
    if (DRAINS > DRAIN_LIMIT || SPILLS > SPILL_LIMIT) begin
      $fatal(1, "bank of %0d drains and %0d spill entries exceeds the probe's %0d and %0d", DRAINS, SPILLS, DRAIN_LIMIT, SPILL_LIMIT);
    end
  end

`ifdef STALL_SPILL
  // the store only changes on an edge of the gated bank clock
  always_comb begin
    store_full = !spill_room;
    own_spilled = bin_spilled;
    held = SPILL_LIMIT'(spill_valid);
    writable = SPILL_LIMIT'(spill_ready);
    written = '0;
    given = '0;
    merged = '0;
    free_write = 1'b0;
    spilled = take_spill;
    if (bank_on && !rst) begin
      // an entry marked at its block's completion goes to the drain at the read of its word
      given = SPILL_LIMIT'(spill_fetch);
      if (take_write) begin
        written = SPILL_LIMIT'(spill_merge);
        merged = 2'($countones(spill_merge));
      end else begin
        written = SPILL_LIMIT'(spill_pick);
        free_write = |spill_pick;
      end
    end
  end
`else
  assign store_full = 1'b0;
  assign own_spilled = 1'b0;
  assign held = '0;
  assign writable = '0;
  assign written = '0;
  assign given = '0;
  assign merged = '0;
  assign free_write = 1'b0;
  assign spilled = 1'b0;
`endif

  always_comb begin
    // oldest drain of the incoming bin that has not read the word, and oldest drain of all
    blocker = 0;
    oldest = 0;
    blocker_found = 1'b0;
    oldest_found = 1'b0;
    for (int d = 0; d < DRAINS; d++) begin
      if (pending_valid[d] && pending_bin[d] == in_data.bin && pending_word[d] <= select_word) begin
        if (!blocker_found || pending_older[d][blocker]) begin
          blocker = d;
          blocker_found = 1'b1;
        end
      end
      if (pending_valid[d]) begin
        if (!oldest_found || pending_older[d][oldest]) begin
          oldest = d;
          oldest_found = 1'b1;
        end
      end
    end

    report = '0;
    if (in_valid && !in_pop) begin
      if (!bank_on) begin
        report.cause = 4'(APPEND_GATE);
      end else if (flush_scan && own_spilled) begin
        report.cause = 4'(APPEND_FLUSH_SPILLED);
      end else if (flush_scan || flush_wait) begin
        report.cause = 4'(APPEND_FLUSH);
      end else if (conflict && blocker_found && !complete && store_full) begin
        report.cause = 4'(APPEND_SPILL_FULL);
      end else if (conflict && blocker_found) begin
        report.buffer = pending_buffer[blocker];
        if (advance[blocker]) begin
          report.cause = 4'(APPEND_DRAIN_READING);
        end else if (pending_word[blocker] == 2'd0 && !buffer_ready[pending_buffer[blocker]]) begin
          report.cause = 4'(APPEND_WAITING_DRAIN);
        end else begin
          report.cause = 4'(APPEND_READ_PORT);
        end
      end else if (complete && !can_start) begin
        report.buffer = pending_buffer[oldest];
        if (pending_word[oldest] == 2'd0 && !buffer_ready[pending_buffer[oldest]]) begin
          report.cause = 4'(APPEND_SLOT_WAITING);
        end else begin
          report.cause = 4'(APPEND_SLOT_READING);
        end
      end else if (complete && own_spilled) begin
        // a completing append no longer waits for the store, so run.sh holds this row at 0
        report.cause = 4'(APPEND_BIN_SPILLED);
      end else begin
        report.cause = 4'(APPEND_UNKNOWN);
      end
    end
    report.handoff = buffer_free[report.buffer] && buffer_taken[report.buffer] && !buffer_seen_busy[report.buffer];

    // drains that have not read their first word, counted once a bin
    waiting_set = '0;
    for (int d = 0; d < DRAINS; d++) begin
      if (pending_valid[d] && pending_word[d] == 2'd0) begin
        waiting_set[pending_bin[d]] = 1'b1;
      end
    end
    report.drain_size = 4'(DRAINS);
    report.slots = 4'($countones(pending_valid));
    report.waiting_bins = 4'($countones(waiting_set));
    report.append = take_entry;
    report.bin = in_data.bin;
    report.spilled = spilled;
    report.merged = merged;
    report.free_write = free_write;
    report.spill_size = 4'(SPILLS);
    report.spill_held = held;
    report.spill_writable = writable;
    report.spill_written = written;
    report.spill_given = given;
  end

endmodule

module stall_probe
  import binner_pkg::*;
  import stall_probe_pkg::*;
(
  input  logic clk,
  input  logic core_rst,

  // front
  input  logic desc_valid,
  input  logic desc_ready,
  input  logic intake_head,
  input  logic intake_pop,
  input  logic front_on,
  input  logic coder_valid,
  input  logic walker_take,
  input  logic walking,
  input  logic flush_pending,
  input  logic window_valid,
  input  logic hold,
  input  logic [LANES-1:0] skid_valid,
  input  logic [LANES-1:0] refused,
  input  logic [BANKS-1:0][1:0] queue_space,

  // banks
  input  bank_report_t [BANKS-1:0] bank_report,

  // block writer
  input  logic [BANKS-1:0][BUFFERS-1:0] buffer_free,
  input  logic [BANKS-1:0][BUFFERS-1:0] buffer_complete,
  input  logic [BANKS-1:0][BUFFERS-1:0] buffer_pointed,
  input  logic [BANKS-1:0][BUFFERS-1:0] buffer_indexed,
  input  logic [BANKS-1:0][BUFFERS-1:0] buffer_sent,
  input  logic [BANKS-1:0][BUFFER_WIDTH-1:0] pointer_turn,
  input  logic [BANKS-1:0][BUFFER_WIDTH-1:0] output_turn,
  input  logic [BANKS-1:0] pointer_conflict,
  input  logic [BANKS-1:0] pointer_waiting,
  input  logic [1:0] master_count,
  input  logic master_load,
  input  logic master_room,
  input  logic [SLOTS-1:0] master_head,
  input  logic l2_awvalid,
  input  logic l2_awready,
  input  logic l2_wvalid,
  input  logic l2_wready
);

  // cycles are compared with the bench's edges, so the count starts at the first edge
  int cycle;
  initial cycle = 0;

  // per cycle record
  typedef struct packed {
    logic offered;
    logic ready;
    logic [2:0] front;
    logic [BANKS-1:0] refused_mask;
    logic [BANKS-1:0][1:0] refused_count;
    logic [BANKS-1:0][3:0] effective;
    logic [BANKS-1:0][3:0] effective_buffer;
    logic [BANKS-1:0] backlog;
    logic [BANKS-1:0][3:0] direct;
    logic [BANKS-1:0][3:0] direct_buffer;
    logic [BANKS-1:0][3:0] slots;
    logic [BANKS-1:0][1:0] buffers_held;
    logic [BANKS-1:0][3:0] waiting_bins;
    logic [BANKS-1:0][3:0] spill_count;
    logic beat;
  } cycle_t;

  cycle_t record[$];

  // buffer cycles by state over the whole run, for the block storage budget
  longint buffer_phase[BUFFER_CAUSES];

  initial buffer_phase = '{default: 0};

  final begin
    for (int c = 0; c < BUFFER_CAUSES; c++) begin
      $display("STALL buffer cycles %-30s %0d", buffer_name(c), buffer_phase[c]);
    end
  end

  // buffer state in the writer
  function automatic int buffer_cause(int k, int b, logic handoff);
    int slot;
    slot = BUFFERS * k + b;
    if (buffer_free[k][b]) begin
      return handoff ? BUFFER_HANDOFF : BUFFER_NONE;
    end
    if (!buffer_complete[k][b]) begin
      return BUFFER_DRAINING;
    end
    if (!buffer_pointed[k][b]) begin
      if (pointer_turn[k] != BUFFER_WIDTH'(b)) begin
        return BUFFER_POINTER_ORDER;
      end
      if (pointer_conflict[k]) begin
        return BUFFER_TAIL_HAZARD;
      end
      if (pointer_waiting[k]) begin
        return BUFFER_CHUNK;
      end
      return BUFFER_POINTER_ARBITER;
    end
    if (!buffer_indexed[k][b]) begin
      return BUFFER_POINTER_STAGES;
    end
    if (!buffer_sent[k][b]) begin
      if (output_turn[k] != BUFFER_WIDTH'(b)) begin
        return BUFFER_OUTPUT_ORDER;
      end
      if (master_count[1]) begin
        return BUFFER_MASTER_FULL;
      end
      return BUFFER_OUTPUT_ARBITER;
    end
    if (!master_head[slot]) begin
      return BUFFER_MASTER_QUEUE;
    end
    if (master_load) begin
      return BUFFER_LOADING;
    end
    if (!master_room) begin
      return BUFFER_OUTSTANDING;
    end
    if ((l2_awvalid && !l2_awready) || (l2_wvalid && !l2_wready)) begin
      return BUFFER_L2_NOT_READY;
    end
    return BUFFER_MASTER_QUEUE;
  endfunction

  // A refusal at the crossbar shows two cycles after the bank's stall, through the registered
  // landing ready and queue space. Later refusals of a queue that has not had room for two
  // since the stall are charged as backlog to the root of that stall, which is the waiting
  // drain or the drain slot where one occurred, since a drain reads at once when its buffer
  // is free.
  localparam int LINK_LAG = 2;

  int root_cause[BANKS];
  int root_buffer[BANKS];
  bit stalled_before[BANKS];
  bit backlog_open[BANKS];
  int backlog_cause[BANKS];
  int backlog_buffer[BANKS];
  int lagged_cause[BANKS][LINK_LAG + 1];
  int lagged_buffer[BANKS][LINK_LAG + 1];
  int lagged_root[BANKS][LINK_LAG + 1];
  int lagged_root_buffer[BANKS][LINK_LAG + 1];

  // spill sizing, from each bank's order of appends and its stalls on waiting drains
  typedef struct {
    int bank;
    int bin;
    int position;
    int length;
  } episode_t;

  int appended_bin[BANKS][$];
  episode_t episodes[$];
  bit episode_open[BANKS];
  bit episode_waited[BANKS];
  int episode_start[BANKS];
  int episode_position[BANKS];
  int episode_bin[BANKS];

  // spill store traffic over the whole run, and the cycle each held entry was first seen
  int drain_size;
  int spill_size;
  int spill_entries[BANKS];
  int spill_merged[BANKS];
  int spill_free_writes[BANKS];
  int spill_given[BANKS];
  int spill_longest[BANKS];
  int spill_longest_writable[BANKS];
  int spill_since[BANKS][SPILL_LIMIT];
  int spill_writable_since[BANKS][SPILL_LIMIT];
  logic [SPILL_LIMIT-1:0] spill_held_before[BANKS];
  logic [SPILL_LIMIT-1:0] spill_writable_before[BANKS];

  initial begin
    drain_size = 0;
    spill_size = 0;
    for (int k = 0; k < BANKS; k++) begin
      root_cause[k] = APPEND_QUEUE;
      root_buffer[k] = BUFFER_NONE;
      stalled_before[k] = 0;
      backlog_open[k] = 0;
      episode_open[k] = 0;
      spill_entries[k] = 0;
      spill_merged[k] = 0;
      spill_free_writes[k] = 0;
      spill_given[k] = 0;
      spill_longest[k] = 0;
      spill_longest_writable[k] = 0;
      spill_held_before[k] = '0;
      spill_writable_before[k] = '0;
      for (int n = 0; n <= LINK_LAG; n++) begin
        lagged_cause[k][n] = APPEND_FLOWING;
        lagged_buffer[k][n] = BUFFER_NONE;
        lagged_root[k][n] = APPEND_FLOWING;
        lagged_root_buffer[k][n] = BUFFER_NONE;
      end
    end
  end

  always @(posedge clk) begin
    cycle_t now;
    int pending_cause;
    int pending_buffer;

    cycle++;
    now = '0;
    if (!core_rst) begin
      now.offered = desc_valid;
      now.ready = desc_ready;
      now.beat = l2_wvalid;

      // front state, which decides the ready of the next cycle
      if (intake_pop || !intake_head) begin
        now.front = 3'(FRONT_FLOWING);
      end else if (!front_on) begin
        now.front = 3'(FRONT_GATE);
      end else if (coder_valid && !walker_take && window_valid && hold) begin
        now.front = 3'(FRONT_HOLD);
      end else if (coder_valid && !walker_take && walking) begin
        now.front = 3'(FRONT_WALKING);
      end else if (coder_valid && !walker_take && flush_pending) begin
        now.front = 3'(FRONT_FLUSH);
      end else begin
        now.front = 3'(FRONT_UNKNOWN);
      end

      // lanes refused now, by bank, lane i serving bank i mod 8
      for (int i = 0; i < LANES; i++) begin
        if (refused[i]) begin
          now.refused_mask[i % BANKS] = 1'b1;
          now.refused_count[i % BANKS] = now.refused_count[i % BANKS] + 2'd1;
        end
      end

      for (int k = 0; k < BANKS; k++) begin
        pending_cause = int'(bank_report[k].cause);
        pending_buffer = BUFFER_NONE;
        if (pending_cause == APPEND_WAITING_DRAIN || pending_cause == APPEND_SLOT_WAITING) begin
          pending_buffer = buffer_cause(k, int'(bank_report[k].buffer), bank_report[k].handoff);
        end
        now.direct[k] = 4'(pending_cause);
        now.direct_buffer[k] = 4'(pending_buffer);
        now.slots[k] = bank_report[k].slots;
        now.waiting_bins[k] = bank_report[k].waiting_bins;
        for (int b = 0; b < BUFFERS; b++) begin
          now.buffers_held[k] = now.buffers_held[k] + 2'(!buffer_free[k][b]);
          buffer_phase[buffer_cause(k, b, 1'b0)]++;
        end

        // root of the current stall of this bank's entry
        if (pending_cause != APPEND_FLOWING) begin
          if (!stalled_before[k]) begin
            root_cause[k] = pending_cause;
            root_buffer[k] = pending_buffer;
          end else if (pending_cause == APPEND_WAITING_DRAIN || pending_cause == APPEND_SLOT_WAITING) begin
            root_cause[k] = pending_cause;
            root_buffer[k] = pending_buffer;
          end else if (root_cause[k] != APPEND_WAITING_DRAIN && root_cause[k] != APPEND_SLOT_WAITING) begin
            root_cause[k] = pending_cause;
            root_buffer[k] = pending_buffer;
          end
        end
        stalled_before[k] = pending_cause != APPEND_FLOWING;
        for (int n = LINK_LAG; n > 0; n--) begin
          lagged_cause[k][n] = lagged_cause[k][n - 1];
          lagged_buffer[k][n] = lagged_buffer[k][n - 1];
          lagged_root[k][n] = lagged_root[k][n - 1];
          lagged_root_buffer[k][n] = lagged_root_buffer[k][n - 1];
        end
        lagged_cause[k][0] = pending_cause;
        lagged_buffer[k][0] = pending_buffer;
        lagged_root[k][0] = root_cause[k];
        lagged_root_buffer[k][0] = root_buffer[k];

        // effective cause of a queue that refuses now
        if (lagged_cause[k][LINK_LAG] != APPEND_FLOWING) begin
          backlog_open[k] = 1;
          backlog_cause[k] = lagged_root[k][LINK_LAG];
          backlog_buffer[k] = lagged_root_buffer[k][LINK_LAG];
          now.effective[k] = 4'(lagged_cause[k][LINK_LAG]);
          now.effective_buffer[k] = 4'(lagged_buffer[k][LINK_LAG]);
        end else if (backlog_open[k] && queue_space[k] != 2'd2) begin
          now.effective[k] = 4'(backlog_cause[k]);
          now.effective_buffer[k] = 4'(backlog_buffer[k]);
          now.backlog[k] = 1'b1;
        end else begin
          backlog_open[k] = 0;
          now.effective[k] = 4'(APPEND_QUEUE);
          now.effective_buffer[k] = 4'(BUFFER_NONE);
        end

        // stalls of one entry on an unread word, with at least one cycle of waiting drain
        if (pending_cause == APPEND_WAITING_DRAIN || pending_cause == APPEND_DRAIN_READING || pending_cause == APPEND_READ_PORT) begin
          if (!episode_open[k]) begin
            episode_open[k] = 1;
            episode_waited[k] = 0;
            episode_start[k] = cycle;
            episode_position[k] = appended_bin[k].size();
            episode_bin[k] = int'(bank_report[k].bin);
          end
          if (pending_cause == APPEND_WAITING_DRAIN) begin
            episode_waited[k] = 1;
          end
        end else if (episode_open[k]) begin
          if (episode_waited[k]) begin
            episodes.push_back('{bank: k, bin: episode_bin[k], position: episode_position[k], length: cycle - episode_start[k]});
          end
          episode_open[k] = 0;
        end
        if (bank_report[k].append) begin
          appended_bin[k].push_back(int'(bank_report[k].bin));
        end

        // spill store: an entry counts its wait from the first cycle it is held, and a written
        // entry again from the first cycle its word has been read, after which only appends hold
        // it back; an entry given to its drain waits for that drain instead
        drain_size = int'(bank_report[k].drain_size);
        spill_size = int'(bank_report[k].spill_size);
        now.spill_count[k] = 4'($countones(bank_report[k].spill_held));
        spill_entries[k] += int'(bank_report[k].spilled);
        spill_merged[k] += int'(bank_report[k].merged);
        spill_free_writes[k] += int'(bank_report[k].free_write);
        spill_given[k] += $countones(bank_report[k].spill_given);
        for (int s = 0; s < SPILL_LIMIT; s++) begin
          if (bank_report[k].spill_held[s] && !spill_held_before[k][s]) begin
            spill_since[k][s] = cycle;
          end
          if (bank_report[k].spill_writable[s] && !spill_writable_before[k][s]) begin
            spill_writable_since[k][s] = cycle;
          end
          if (bank_report[k].spill_written[s] || bank_report[k].spill_given[s]) begin
            spill_longest[k] = max(spill_longest[k], cycle - spill_since[k][s] + 1);
          end
          if (bank_report[k].spill_written[s]) begin
            spill_longest_writable[k] = max(spill_longest_writable[k], cycle - spill_writable_since[k][s] + 1);
          end
        end
        spill_held_before[k] = bank_report[k].spill_held & ~bank_report[k].spill_written & ~bank_report[k].spill_given;
        spill_writable_before[k] = bank_report[k].spill_writable & ~bank_report[k].spill_written & ~bank_report[k].spill_given;
      end
    end
    record.push_back(now);
  end

  function automatic int max(int a, int b);
    return a > b ? a : b;
  endfunction

  // report
  function automatic int percentile(int values[$], int fraction_percent);
    int sorted[$];
    int index;
    if (values.size() == 0) begin
      return 0;
    end
    sorted = values;
    sorted.sort();
    index = (sorted.size() * fraction_percent + 99) / 100 - 1;
    if (index < 0) begin
      index = 0;
    end
    return sorted[index];
  endfunction

  function automatic string share(int count, int total);
    return $sformatf("%5.1f%%", 100.0 * count / (total > 0 ? total : 1));
  endfunction

  final begin
    int first;
    int last;
    int steady;
    int accepted;
    int refused_cycles;
    int idle;
    int charged;
    int backlog_cycles;
    int release_cycles;
    int append_table[APPEND_CAUSES][BANKS];
    int buffer_table[BUFFER_CAUSES][BANKS];
    int front_walking;
    int front_other;
    int bank_stall[APPEND_CAUSES][BANKS];
    int bank_stall_buffer[BUFFER_CAUSES][BANKS];
    int slot_histogram[BANKS][DRAIN_LIMIT + 1];
    int held_histogram[BANKS][4];
    int waiting_histogram[BANKS][DRAIN_LIMIT + 1];
    int spill_histogram[BANKS][SPILL_LIMIT + 1];
    bit spill_balanced;
    int no_beat;
    int no_beat_stalled;
    int first_beat;
    int last_beat;
    int span_no_beat;
    int span_no_beat_stalled;
    string line;

    first = -1;
    last = -1;
    for (int t = 0; t < record.size(); t++) begin
      if (record[t].offered && record[t].ready) begin
        if (first < 0) begin
          first = t;
        end
        last = t;
      end
    end

    accepted = 0;
    refused_cycles = 0;
    idle = 0;
    charged = 0;
    backlog_cycles = 0;
    release_cycles = 0;
    front_walking = 0;
    front_other = 0;
    no_beat = 0;
    no_beat_stalled = 0;
    append_table = '{default: '{default: 0}};
    buffer_table = '{default: '{default: 0}};
    bank_stall = '{default: '{default: 0}};
    bank_stall_buffer = '{default: '{default: 0}};
    slot_histogram = '{default: '{default: 0}};
    held_histogram = '{default: '{default: 0}};
    waiting_histogram = '{default: '{default: 0}};
    spill_histogram = '{default: '{default: 0}};
    steady = last - first + 1;

    for (int t = first; t <= last && first > 0; t++) begin
      bit any_stall;
      if (record[t].offered && record[t].ready) begin
        accepted++;
      end else if (!record[t].offered) begin
        idle++;
      end else begin
        int front;
        refused_cycles++;
        front = int'(record[t - 1].front);
        if (front == FRONT_HOLD) begin
          int h;
          int r;
          int bank;
          h = t - 1;
          bank = -1;
          if (record[h].refused_mask != '0) begin
            // the window waits for the bank whose lanes are granted last in this hold
            int end_cycle;
            int latest;
            r = h;
            end_cycle = h;
            while (end_cycle < record.size() && record[end_cycle].refused_mask != '0) begin
              end_cycle++;
            end
            latest = -1;
            for (int k = 0; k < BANKS; k++) begin
              if (record[h].refused_mask[k]) begin
                int last_refusal;
                last_refusal = h;
                for (int u = h; u < end_cycle; u++) begin
                  if (record[u].refused_mask[k]) begin
                    last_refusal = u;
                  end
                end
                if (last_refusal > latest || (last_refusal == latest && record[h].refused_count[k] > record[h].refused_count[bank])) begin
                  latest = last_refusal;
                  bank = k;
                end
              end
            end
          end else begin
            // every skid lane is granted now, so the hold is the registered refusal of the cycle before
            r = h - 1;
            release_cycles++;
            for (int k = 0; k < BANKS; k++) begin
              if (record[r].refused_mask[k] && (bank < 0 || record[r].refused_count[k] > record[r].refused_count[bank])) begin
                bank = k;
              end
            end
          end
          if (bank < 0) begin
            front_other++;
          end else begin
            int cause;
            cause = int'(record[r].effective[bank]);
            append_table[cause][bank]++;
            if (cause == APPEND_WAITING_DRAIN || cause == APPEND_SLOT_WAITING) begin
              buffer_table[int'(record[r].effective_buffer[bank])][bank]++;
            end
            if (record[r].backlog[bank]) begin
              backlog_cycles++;
            end
          end
        end else if (front == FRONT_WALKING) begin
          front_walking++;
        end else begin
          front_other++;
        end
      end

      any_stall = 0;
      for (int k = 0; k < BANKS; k++) begin
        bank_stall[int'(record[t].direct[k])][k]++;
        bank_stall_buffer[int'(record[t].direct_buffer[k])][k]++;
        slot_histogram[k][record[t].slots[k]]++;
        held_histogram[k][record[t].buffers_held[k]]++;
        waiting_histogram[k][record[t].waiting_bins[k]]++;
        spill_histogram[k][record[t].spill_count[k]]++;
        if (record[t].direct[k] != 4'(APPEND_FLOWING)) begin
          any_stall = 1;
        end
      end
      if (!record[t].beat) begin
        no_beat++;
        if (any_stall) begin
          no_beat_stalled++;
        end
      end
    end

    // beats over the writer's whole span, as the earlier block storage runs counted them
    first_beat = -1;
    last_beat = -1;
    for (int t = 0; t < record.size(); t++) begin
      if (record[t].beat) begin
        if (first_beat < 0) begin
          first_beat = t;
        end
        last_beat = t;
      end
    end
    span_no_beat = 0;
    span_no_beat_stalled = 0;
    for (int t = first_beat; t <= last_beat && first_beat >= 0; t++) begin
      if (!record[t].beat) begin
        bit any_stall;
        any_stall = 0;
        for (int k = 0; k < BANKS; k++) begin
          if (record[t].direct[k] != 4'(APPEND_FLOWING)) begin
            any_stall = 1;
          end
        end
        span_no_beat++;
        if (any_stall) begin
          span_no_beat_stalled++;
        end
      end
    end

    // refusals by cause and bank
    $display("STALL steady %0d first %0d last %0d accepted %0d refused %0d idle %0d", steady, first, last, accepted, refused_cycles, idle);
    $display("STALL %-34s %6s %6s %6s %6s %6s %6s %6s %6s %7s %7s", "cause", "bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7", "cycles", "steady");
    for (int c = 1; c < APPEND_CAUSES; c++) begin
      int row;
      row = 0;
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        row += append_table[c][k];
        line = {line, $sformatf(" %6d", append_table[c][k])};
      end
      charged += row;

      // a continue here makes Verilator 5.046 left-justify the widths of this display
      if (SPILL_STORE || !spill_only(c)) begin
        $display("STALL %-34s%s %7d %7s ROW", append_name(c), line, row, share(row, steady));
      end
    end
    charged += front_walking + front_other;
    $display("STALL %-34s%s %7d %7s ROW", "walker/coder (multi-window)", {BANKS{"      -"}}, front_walking, share(front_walking, steady));
    $display("STALL %-34s%s %7d %7s ROW", "front, other", {BANKS{"      -"}}, front_other, share(front_other, steady));
    $display("STALL charged %0d refused %0d, of which backlog %0d and hold release %0d", charged, refused_cycles, backlog_cycles, release_cycles);

    // refusals through a waiting drain, by why its buffer is not free
    $display("STALL buffer of a waiting drain (refusals)");
    for (int c = 0; c < BUFFER_CAUSES; c++) begin
      int row;
      row = 0;
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        row += buffer_table[c][k];
        line = {line, $sformatf(" %6d", buffer_table[c][k])};
      end
      if (row > 0) begin
        $display("STALL   %-32s%s %7d %7s", buffer_name(c), line, row, share(row, steady));
      end
    end

    // bank stalls over the steady run, whether or not they reached the intake
    $display("STALL append stalls by bank (all steady cycles)");
    for (int c = 1; c < APPEND_CAUSES - 1; c++) begin
      int row;
      row = 0;
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        row += bank_stall[c][k];
        line = {line, $sformatf(" %6d", bank_stall[c][k])};
      end
      if (row > 0) begin
        $display("STALL   %-32s%s %7d", append_name(c), line, row);
      end
    end
    for (int c = 1; c < BUFFER_CAUSES; c++) begin
      int row;
      row = 0;
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        row += bank_stall_buffer[c][k];
        line = {line, $sformatf(" %6d", bank_stall_buffer[c][k])};
      end
      if (row > 0) begin
        $display("STALL     %-30s%s %7d", buffer_name(c), line, row);
      end
    end

    // occupancy
    for (int n = 0; n <= drain_size; n++) begin
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        line = {line, $sformatf(" %6d", slot_histogram[k][n])};
      end
      $display("STALL drain slots in use %0d          %s", n, line);
    end
    for (int n = 0; n <= 3; n++) begin
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        line = {line, $sformatf(" %6d", held_histogram[k][n])};
      end
      $display("STALL buffers held %0d                %s", n, line);
    end
    for (int n = 0; n <= drain_size; n++) begin
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        line = {line, $sformatf(" %6d", waiting_histogram[k][n])};
      end
      $display("STALL bins with a waiting drain %0d   %s", n, line);
    end

    // spill store: during a stall on a waiting drain, the bank would go on at one entry a
    // cycle through its own order of appends and put aside every entry of the stalled bin
    if (!SPILL_STORE) begin
      int bin_peak[$];
      int bank_level[BANKS][$];
      int bank_peak[$];
      int all_levels[$];
      int stream_length;
      int bank_max[BANKS];
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        stream_length = appended_bin[k].size();
        for (int s = 0; s < stream_length; s++) begin
          bank_level[k].push_back(0);
        end
      end
      foreach (episodes[e]) begin
        int held;
        int k;
        k = episodes[e].bank;
        held = 1;
        for (int m = 0; m < episodes[e].length; m++) begin
          int s;
          s = episodes[e].position + m;
          if (m > 0 && s < appended_bin[k].size() && appended_bin[k][s] == episodes[e].bin) begin
            held++;
          end
          if (s < bank_level[k].size()) begin
            bank_level[k][s] = bank_level[k][s] + held;
          end
        end
        bin_peak.push_back(held);
      end
      for (int k = 0; k < BANKS; k++) begin
        bank_max[k] = 0;
        foreach (bank_level[k][s]) begin
          all_levels.push_back(bank_level[k][s]);
          if (bank_level[k][s] > bank_max[k]) begin
            bank_max[k] = bank_level[k][s];
          end
        end
        line = {line, $sformatf(" %6d", bank_max[k])};
      end
      $display("STALL spill episodes %0d, per bin max %0d p99 %0d, per bank max %0d p99 %0d",
               episodes.size(), percentile(bin_peak, 100), percentile(bin_peak, 99),
               percentile(all_levels, 100), percentile(all_levels, 99));
      $display("STALL spill per bank max                %s", line);
    end

    // spill store, entries over the whole run and occupancy over the steady run
    spill_balanced = 1;
    if (SPILL_STORE) begin
      int held_at_end;
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        line = {line, $sformatf(" %6d", spill_entries[k])};
      end
      $display("STALL %-30s%s", "spilled entries", line);
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        line = {line, $sformatf(" %6d", spill_merged[k])};
      end
      $display("STALL %-30s%s", "  written with an append", line);
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        line = {line, $sformatf(" %6d", spill_free_writes[k])};
      end
      $display("STALL %-30s%s", "  written in a free cycle", line);
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        line = {line, $sformatf(" %6d", spill_given[k])};
      end
      $display("STALL %-30s%s", "  given to the drain", line);
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        held_at_end = $countones(spill_held_before[k]);
        if (spill_entries[k] != spill_merged[k] + spill_free_writes[k] + spill_given[k] + held_at_end) begin
          spill_balanced = 0;
        end
        line = {line, $sformatf(" %6d", held_at_end)};
      end
      $display("STALL %-30s%s", "  held at the end", line);
      if (!spill_balanced) begin
        $display("STALL spilled entries do not match those written, given and held");
      end
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        line = {line, $sformatf(" %6d", spill_longest[k])};
      end
      $display("STALL %-30s%s", "longest wait of an entry", line);
      line = "";
      for (int k = 0; k < BANKS; k++) begin
        line = {line, $sformatf(" %6d", spill_longest_writable[k])};
      end
      $display("STALL %-30s%s", "  after its word was read", line);
      for (int n = 0; n <= spill_size; n++) begin
        line = "";
        for (int k = 0; k < BANKS; k++) begin
          line = {line, $sformatf(" %6d", spill_histogram[k][n])};
        end
        $display("STALL %-30s%s", $sformatf("spill entries held %0d", n), line);
      end
    end

    $display("STALL L2 no beat in steady run %0d, while a bank stalls %0d", no_beat, no_beat_stalled);
    $display("STALL L2 no beat from first to last beat %0d of %0d, while a bank stalls %0d",
             span_no_beat, last_beat - first_beat + 1, span_no_beat_stalled);

    if (first > 0 && charged == refused_cycles && accepted + refused_cycles + idle == steady && spill_balanced) begin
      $display("STALL PASS");
    end else begin
      $display("STALL FAIL");
    end
  end

endmodule

`ifdef STALL_SPILL
bind list_bank stall_bank_tap #(.DRAINS(DRAINS), .SPILLS(SPILLS)) tap (.*);
`else
bind list_bank stall_bank_tap #(.DRAINS(DRAINS)) tap (.*);
`endif

bind tile_binner stall_probe probe (
  .clk             (clk),
  .core_rst        (core_rst),
  .desc_valid      (desc_valid),
  .desc_ready      (desc_ready),
  .intake_head     (u_intake.head_full),
  .intake_pop      (u_intake.pop),
  .front_on        (en_front),
  .coder_valid     (coded_valid),
  .walker_take     (walker_take),
  .walking         (u_walker.walking),
  .flush_pending   (u_walker.flush_pending),
  .window_valid    (window_valid),
  .hold            (crossbar_hold),
  .skid_valid      (u_crossbar.skid_valid),
  .refused         (u_crossbar.refused),
  .queue_space     (queue_space),
  .bank_report     ({g_bank[7].u_bank.tap.report, g_bank[6].u_bank.tap.report,
                     g_bank[5].u_bank.tap.report, g_bank[4].u_bank.tap.report,
                     g_bank[3].u_bank.tap.report, g_bank[2].u_bank.tap.report,
                     g_bank[1].u_bank.tap.report, g_bank[0].u_bank.tap.report}),
  .buffer_free     (buffer_free),
  .buffer_complete (u_writer.u_buffers.complete),
  .buffer_pointed  (u_writer.u_buffers.pointed),
  .buffer_indexed  (u_writer.u_buffers.indexed),
  .buffer_sent     (u_writer.u_buffers.sent),
  .pointer_turn    (u_writer.u_buffers.pointer_turn),
  .output_turn     (u_writer.u_buffers.output_turn),
  .pointer_conflict(u_writer.u_pipeline.conflict),
  .pointer_waiting (u_writer.u_pipeline.waiting),
  .master_count    (u_writer.u_master.queue_count),
  .master_load     (u_writer.u_master.output_load),
  .master_room     (u_writer.u_master.outstanding_room),
  .master_head     (u_writer.u_master.read_select),
  .l2_awvalid      (l2_awvalid),
  .l2_awready      (l2_awready),
  .l2_wvalid       (l2_wvalid),
  .l2_wready       (l2_wready)
);
