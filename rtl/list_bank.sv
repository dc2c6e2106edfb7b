module list_bank
  import binner_pkg::*;
#(
  parameter int BANK = 0,
  parameter int DRAINS = DRAIN_SLOTS,
  parameter int SPILLS = SPILL_ENTRIES
) (
  input  logic clk,
  input  logic rst,
  input  logic bank_on,

  // landing buffer head
  input  logic in_valid,
  input  queue_entry_t in_data,
  output logic in_pop,

  // drain link to the block writer
  input  logic [BUFFERS-1:0] buffer_free,
  output logic drain_valid,
  output logic [BUFFER_WIDTH-1:0] drain_buffer,
  output logic [1:0] drain_word,
  output logic [WORD_WIDTH-1:0] drain_data,
  output logic [BIN_WIDTH-1:0] drain_bin,
  output logic drain_first,
  output logic drain_link,
  output logic drain_busy,

  // frame control
  output logic append,
  input  logic frame_clear,
  output logic flushed,
  output logic busy
);

  // age orders keep one bit for each pair of entries
  localparam int DRAIN_PAIRS = DRAINS * (DRAINS - 1) / 2;
  localparam int SPILL_PAIRS = SPILLS * (SPILLS - 1) / 2;

  function automatic int pair(input int size, input int lower, input int upper);
    return lower * size - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // bin state, where an empty bin holds its start slot as its fill
  logic [BINS_PER_BANK-1:0][2:0] bin_fill;
  logic [BINS_PER_BANK-1:0][4:0] bin_block;
  logic [BINS_PER_BANK-1:0] bin_first;

  // flush sequencer
  logic flush_scan;
  logic flush_wait;
  logic [BIN_WIDTH-1:0] flush_bin;

  // drain slots, each with the next word it has to read
  logic [DRAINS-1:0] pending_valid;
  logic [DRAINS-1:0][BIN_WIDTH-1:0] pending_bin;
  logic [DRAINS-1:0][1:0] pending_word;
  logic [DRAINS-1:0][BUFFER_WIDTH-1:0] pending_buffer;
  logic [DRAINS-1:0] pending_first;
  logic [DRAINS-1:0] pending_final;
  logic [DRAINS-1:0][2:0] pending_fill;
  logic [DRAIN_PAIRS-1:0] pending_age;
  logic [DRAINS-1:0][DRAINS-1:0] pending_older;
  logic [BUFFER_WIDTH-1:0] next_buffer;

  // assembly buffer tracking
  logic [BUFFERS-1:0] buffer_taken;
  logic [BUFFERS-1:0] buffer_seen_busy;
  logic [BUFFERS-1:0] buffer_ready;

  // read stage
  logic read_valid;
  logic [BIN_WIDTH-1:0] read_bin;
  logic [1:0] read_word;
  logic [BUFFER_WIDTH-1:0] read_buffer;
  logic read_first;
  logic read_final;
  logic [2:0] read_fill;

  // fetch stage, aligned with the macro read data
  logic fetch_valid;
  logic [BIN_WIDTH-1:0] fetch_bin;
  logic [1:0] fetch_word;
  logic [BUFFER_WIDTH-1:0] fetch_buffer;
  logic fetch_first;
  logic fetch_link;
  logic [1:0] fetch_keep;
  logic [1:0] fetch_pad;
  logic [WORD_WIDTH-1:0] fetch_data;
  logic [1:0] fetch_spilled;
  logic [1:0][ENTRY_WIDTH-1:0] fetch_spill_entry;

  // write stage
  logic write_valid;
  logic [BIN_WIDTH-1:0] write_bin;
  logic [1:0] write_word;
  logic [1:0][ENTRY_WIDTH-1:0] write_half;
  logic write_low;
  logic write_high;

  // spill store, entries of a bin whose word still waits for its drain's read
  logic [SPILLS-1:0] spill_valid;
  logic [SPILLS-1:0][BIN_WIDTH-1:0] spill_bin;
  logic [SPILLS-1:0][1:0] spill_word;
  logic [SPILLS-1:0] spill_high;
  logic [SPILLS-1:0][ENTRY_WIDTH-1:0] spill_entry;
  logic [SPILLS-1:0] spill_drained;
  logic [SPILL_PAIRS-1:0] spill_age;
  logic [SPILLS-1:0][SPILLS-1:0] spill_older;

  // bin state read
  logic [BIN_WIDTH-1:0] select_bin;
  logic [2:0] select_fill;
  logic [4:0] select_block;
  logic select_first;
  logic [2:0] select_start;
  logic select_has;
  logic [1:0] select_word;
  logic complete;
  logic complete_link;

  assign select_bin = flush_scan ? flush_bin : in_data.bin;
  assign select_fill = bin_fill[select_bin];
  assign select_block = bin_block[select_bin];
  assign select_first = bin_first[select_bin];
  assign select_start = start_slot(select_bin);
  assign select_has = !(select_first && select_fill == select_start);
  assign select_word = select_fill[2:1];
  assign complete_link = select_fill == 3'd6 && select_block == 5'd31;
  assign complete = select_fill == 3'd7 || complete_link;

  // The unread words of the incoming bin are found from the landing buffer head alone, so
  // the late word of the bin state only selects one of four bits.
  logic [3:0] word_unread;
  logic conflict;

  always_comb begin
    word_unread = '0;
    for (int d = 0; d < DRAINS; d++) begin
      for (int w = 0; w < 4; w++) begin
        if (pending_valid[d] && pending_bin[d] == in_data.bin && pending_word[d] <= 2'(w)) begin
          word_unread[w] = 1'b1;
        end
      end
    end
  end

  assign conflict = word_unread[select_word];

  // drain start condition
  logic can_start;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      buffer_ready[b] = buffer_free[b] && (!buffer_taken[b] || buffer_seen_busy[b]);
    end
  end

  assign can_start = !(&pending_valid);

  // append decision
  logic in_ready;
  logic is_end;
  logic take_end;
  logic take_entry;
  logic flush_start;
  logic flush_advance;
  logic drain_start;
  logic state_write;

  // A bin has at most one pending drain, because a completing append needs word 3 to be read. A
  // spilled entry may therefore be written from the cycle after that drain reads its word, which is
  // the first cycle in which the read stage holds its bin and word. An entry of a block that has
  // completed is never written: the block's drain takes it from the store at the read of its word.
  logic [SPILLS-1:0] spill_ready;
  logic [SPILLS-1:0] spill_merge;
  logic [SPILLS-1:0] spill_reading;
  logic [SPILLS-1:0] spill_read;
  logic [SPILLS-1:0] spill_write;
  logic [SPILLS-1:0] spill_fetch;

  always_comb begin
    for (int s = 0; s < SPILLS; s++) begin
      spill_reading[s] = read_valid && read_bin == spill_bin[s] && read_word == spill_word[s];
      spill_ready[s] = spill_valid[s] && (spill_read[s] || spill_reading[s]);
      spill_write[s] = spill_ready[s] && !spill_drained[s];
      spill_fetch[s] = spill_valid[s] && spill_reading[s] && spill_drained[s];
      spill_merge[s] = spill_valid[s] && !spill_drained[s] && spill_bin[s] == in_data.bin && spill_word[s] == select_word;
    end
  end

  // spill store state of the selected bin
  logic [SPILLS-1:0] spill_match;
  logic bin_spilled;
  logic spill_room;
  logic [SPILLS-1:0] spill_free;

  always_comb begin
    for (int s = 0; s < SPILLS; s++) begin
      spill_match[s] = spill_valid[s] && spill_bin[s] == select_bin;
    end
  end

  assign bin_spilled = |spill_match;
  assign spill_room = !(&spill_valid);
  assign spill_free = ~spill_valid & (spill_valid + SPILLS'(1));

  // a free entry is cleared in every cycle, so the late spill decision stays off this flag
  always_ff @(posedge clk) begin
    for (int s = 0; s < SPILLS; s++) begin
      if (spill_free[s]) begin
        spill_read[s] <= 1'b0;
      end else if (spill_reading[s]) begin
        spill_read[s] <= 1'b1;
      end
    end
  end

  // A block completes whatever the store holds of its bin. Those entries are marked as drained at
  // the completing append, so the bank loses no cycle to write them while it appends every cycle.
  logic take_write;
  logic take_spill;

  assign in_ready = in_valid && bank_on && !flush_scan && !flush_wait && !rst;
  assign is_end = in_data.entry[31:28] == 4'b0000;
  assign take_end = in_ready && is_end;
  assign take_write = in_ready && !is_end && !conflict && (!complete || can_start);
  assign take_spill = in_ready && !is_end && conflict && !complete && spill_room;
  assign take_entry = take_write || take_spill;
  assign in_pop = take_end || take_entry;

  assign flush_start = flush_scan && select_has && can_start && !bin_spilled;
  assign flush_advance = flush_scan && (!select_has || (can_start && !bin_spilled));
  assign drain_start = (take_write && complete) || flush_start;
  assign state_write = take_entry || flush_start;

  // next bin state
  logic [2:0] next_fill;
  logic [4:0] next_block;
  logic next_first;

  always_comb begin
    if (flush_scan) begin
      next_fill = select_start;
      next_block = 5'd0;
      next_first = 1'b1;
    end else if (complete) begin
      next_fill = 3'd0;
      next_block = select_block + 5'd1;
      next_first = 1'b0;
    end else begin
      next_fill = select_fill + 3'd1;
      next_block = select_block;
      next_first = select_first;
    end

    if (!state_write) begin
      next_fill = select_fill;
      next_block = select_block;
      next_first = select_first;
    end
  end

  // The selected bin reloads every cycle, with its own state when nothing is taken, so the
  // late take decision drives nine shared bits rather than the enables of all bins.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BINS_PER_BANK; i++) begin
      if (rst) begin
        bin_fill[i] <= start_slot(BIN_WIDTH'(i));
        bin_block[i] <= 5'd0;
        bin_first[i] <= 1'b1;
      end else if (select_bin == BIN_WIDTH'(i)) begin
        bin_fill[i] <= next_fill;
        bin_block[i] <= next_block;
        bin_first[i] <= next_first;
      end
    end
  end

  // row i, bit j set when entry i is older than entry j, for valid entries
  always_comb begin
    for (int i = 0; i < SPILLS; i++) begin
      for (int j = 0; j < SPILLS; j++) begin
        if (i < j) begin
          spill_older[i][j] = spill_age[pair(SPILLS, i, j)];
        end else if (i > j) begin
          spill_older[i][j] = !spill_age[pair(SPILLS, j, i)];
        end else begin
          spill_older[i][j] = 1'b0;
        end
      end
    end
  end

  // oldest spilled entry that may be written
  logic [SPILLS-1:0] spill_pick;
  logic [SPILLS-1:0] spill_done;

  always_comb begin
    for (int i = 0; i < SPILLS; i++) begin
      spill_pick[i] = spill_write[i];
      for (int j = 0; j < SPILLS; j++) begin
        if (j != i && spill_write[j] && spill_older[j][i]) begin
          spill_pick[i] = 1'b0;
        end
      end
    end
  end

  assign spill_done = (take_write ? spill_merge : spill_pick) | spill_fetch;

  // The write port takes the head, together with a spilled entry of the other half of its word,
  // or else the oldest spilled entry that may be written. A spilled entry can therefore wait for
  // a free cycle while the bank appends, which costs no rate, and goes to its block's drain if the
  // block completes first.
  logic [BIN_WIDTH-1:0] spill_pick_bin;
  logic [1:0] spill_pick_word;
  logic spill_pick_high;
  logic [ENTRY_WIDTH-1:0] spill_pick_entry;
  logic [ENTRY_WIDTH-1:0] spill_merge_entry;

  always_comb begin
    spill_pick_bin = '0;
    spill_pick_word = '0;
    spill_pick_high = 1'b0;
    spill_pick_entry = '0;
    spill_merge_entry = '0;
    for (int s = 0; s < SPILLS; s++) begin
      spill_pick_bin = spill_pick_bin | (spill_bin[s] & {BIN_WIDTH{spill_pick[s]}});
      spill_pick_word = spill_pick_word | (spill_word[s] & {2{spill_pick[s]}});
      spill_pick_high = spill_pick_high | (spill_high[s] & spill_pick[s]);
      spill_pick_entry = spill_pick_entry | (spill_entry[s] & {ENTRY_WIDTH{spill_pick[s]}});
      spill_merge_entry = spill_merge_entry | (spill_entry[s] & {ENTRY_WIDTH{spill_merge[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_write || (|spill_write);
    end
  end

  always_ff @(posedge clk) begin
    if (take_write) begin
      write_bin <= in_data.bin;
      write_word <= select_word;
      write_half[select_fill[0]] <= in_data.entry;
      write_half[!select_fill[0]] <= spill_merge_entry;
      write_low <= !select_fill[0] || (|spill_merge);
      write_high <= select_fill[0] || (|spill_merge);
    end else begin
      write_bin <= spill_pick_bin;
      write_word <= spill_pick_word;
      write_half <= {2{spill_pick_entry}};
      write_low <= !spill_pick_high;
      write_high <= spill_pick_high;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SPILLS; s++) begin
      if (rst) begin
        spill_valid[s] <= 1'b0;
      end else if (take_spill && spill_free[s]) begin
        spill_valid[s] <= 1'b1;
      end else if (spill_done[s]) begin
        spill_valid[s] <= 1'b0;
      end
    end
  end

  // age order, where the bit of entries i < j is set when entry i was spilled before entry j
  always_ff @(posedge clk) begin
    for (int i = 0; i < SPILLS; i++) begin
      for (int j = i + 1; j < SPILLS; j++) begin
        if (take_spill && spill_free[i]) begin
          spill_age[pair(SPILLS, i, j)] <= 1'b0;
        end else if (take_spill && spill_free[j]) begin
          spill_age[pair(SPILLS, i, j)] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SPILLS; s++) begin
      if (take_spill && spill_free[s]) begin
        spill_drained[s] <= 1'b0;
      end else if (take_write && complete && spill_match[s] && !spill_merge[s]) begin
        spill_drained[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SPILLS; s++) begin
      if (take_spill && spill_free[s]) begin
        spill_bin[s] <= in_data.bin;
        spill_word[s] <= select_word;
        spill_high[s] <= select_fill[0];
        spill_entry[s] <= in_data.entry;
      end
    end
  end

  // entries taken, each counted once whether written or spilled
  always_ff @(posedge clk) begin
    if (rst) begin
      append <= 1'b0;
    end else begin
      append <= take_entry;
    end
  end

  // drains that may read
  logic [DRAINS-1:0] pending_unread;
  logic [DRAINS-1:0] eligible;

  always_comb begin
    for (int d = 0; d < DRAINS; d++) begin
      pending_unread[d] = pending_word[d] == 2'd0;
      eligible[d] = pending_valid[d] && (!pending_unread[d] || buffer_ready[pending_buffer[d]]);
    end
  end

  // row i, bit j set when drain i is older than drain j, for valid drains
  always_comb begin
    for (int i = 0; i < DRAINS; i++) begin
      for (int j = 0; j < DRAINS; j++) begin
        if (i < j) begin
          pending_older[i][j] = pending_age[pair(DRAINS, i, j)];
        end else if (i > j) begin
          pending_older[i][j] = !pending_age[pair(DRAINS, j, i)];
        end else begin
          pending_older[i][j] = 1'b0;
        end
      end
    end
  end

  // lowest next word, ties to the older drain
  logic [DRAINS-1:0] pick;

  always_comb begin
    for (int i = 0; i < DRAINS; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < DRAINS; j++) begin
        if (j != i && eligible[j]) begin
          if (pending_word[j] < pending_word[i] || (pending_word[j] == pending_word[i] && pending_older[j][i])) begin
            pick[i] = 1'b0;
          end
        end
      end
    end
  end

  // A new drain competes with word 0 as the youngest drain, so it reads at once unless an
  // older drain is also ready for its word 0.
  logic start_read;
  logic issue_start;
  logic [DRAINS-1:0] advance;
  logic [DRAINS-1:0] free_slot;

  assign start_read = buffer_ready[next_buffer] && !(|(eligible & pending_unread));
  assign issue_start = drain_start && start_read;
  assign advance = pick & ~{DRAINS{issue_start}};

  // lowest free slot, one-hot
  assign free_slot = ~pending_valid & (pending_valid + DRAINS'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      next_buffer <= '0;
    end else begin
      for (int d = 0; d < DRAINS; d++) begin
        if (drain_start && free_slot[d]) begin
          pending_valid[d] <= 1'b1;
        end else if (advance[d] && pending_word[d] == 2'd3) begin
          pending_valid[d] <= 1'b0;
        end
      end

      if (drain_start) begin
        next_buffer <= next_buffer == BUFFER_WIDTH'(BUFFERS - 1) ? '0 : next_buffer + 1'b1;
      end
    end
  end

  // The free slot loads the selected bin in every cycle and becomes valid only with a drain
  // start, which keeps the late start decision off these enables.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DRAINS; d++) begin
      if (free_slot[d]) begin
        pending_bin[d] <= select_bin;
        pending_word[d] <= {1'b0, start_read};
        pending_buffer[d] <= next_buffer;
        pending_first[d] <= select_first;
        pending_final[d] <= flush_scan;
        pending_fill[d] <= select_fill;
      end else if (advance[d]) begin
        pending_word[d] <= pending_word[d] + 2'd1;
      end
    end
  end

  // age order, where the bit of slots i < j is set when drain i started before drain j
  always_ff @(posedge clk) begin
    for (int i = 0; i < DRAINS; i++) begin
      for (int j = i + 1; j < DRAINS; j++) begin
        if (free_slot[i]) begin
          pending_age[pair(DRAINS, i, j)] <= 1'b0;
        end else if (free_slot[j]) begin
          pending_age[pair(DRAINS, i, j)] <= 1'b1;
        end
      end
    end
  end

  // picked drain, one-hot
  logic [BIN_WIDTH-1:0] pick_bin;
  logic [1:0] pick_word;
  logic [BUFFER_WIDTH-1:0] pick_buffer;
  logic pick_first;
  logic pick_final;
  logic [2:0] pick_fill;

  always_comb begin
    pick_bin = '0;
    pick_word = '0;
    pick_buffer = '0;
    pick_first = 1'b0;
    pick_final = 1'b0;
    pick_fill = '0;
    for (int d = 0; d < DRAINS; d++) begin
      pick_bin = pick_bin | (pending_bin[d] & {BIN_WIDTH{pick[d]}});
      pick_word = pick_word | (pending_word[d] & {2{pick[d]}});
      pick_buffer = pick_buffer | (pending_buffer[d] & {BUFFER_WIDTH{pick[d]}});
      pick_first = pick_first | (pending_first[d] & pick[d]);
      pick_final = pick_final | (pending_final[d] & pick[d]);
      pick_fill = pick_fill | (pending_fill[d] & {3{pick[d]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_start || (|pick);
    end
  end

  // the read tag is reset so that the macro address and the drain tag are known after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bin <= '0;
      read_word <= 2'd0;
      read_buffer <= '0;
      read_first <= 1'b0;
      read_final <= 1'b0;
      read_fill <= 3'd0;
    end else if (issue_start) begin
      read_bin <= select_bin;
      read_word <= 2'd0;
      read_buffer <= next_buffer;
      read_first <= select_first;
      read_final <= flush_scan;
      read_fill <= select_fill;
    end else if (|pick) begin
      read_bin <= pick_bin;
      read_word <= pick_word;
      read_buffer <= pick_buffer;
      read_first <= pick_first;
      read_final <= pick_final;
      read_fill <= pick_fill;
    end
  end

  // macro
  logic [WORD_WIDTH-1:0] write_data;
  logic [WORD_WIDTH-1:0] write_mask;

  assign write_data = write_half;
  assign write_mask = {{ENTRY_WIDTH{write_high}}, {ENTRY_WIDTH{write_low}}};

  bank_ram u_ram (
    .clk         (clk),
    .read_enable (read_valid),
    .read_addr   ({read_bin, read_word}),
    .read_data   (fetch_data),
    .write_enable(write_valid),
    .write_addr  ({write_bin, write_word}),
    .write_data  (write_data),
    .write_mask  (write_mask)
  );

  // entries of the store that the read takes, by half
  logic [1:0] spill_fetch_half;
  logic [1:0][ENTRY_WIDTH-1:0] spill_fetch_entry;

  always_comb begin
    spill_fetch_half = '0;
    spill_fetch_entry = '0;
    for (int s = 0; s < SPILLS; s++) begin
      spill_fetch_half[spill_high[s]] = spill_fetch_half[spill_high[s]] | spill_fetch[s];
      spill_fetch_entry[spill_high[s]] = spill_fetch_entry[spill_high[s]] | (spill_entry[s] & {ENTRY_WIDTH{spill_fetch[s]}});
    end
  end

  // slot replacement codes, one cycle ahead of the read data
  logic [1:0] slot_pad;
  logic [1:0] slot_end;
  logic [2:0] read_start;

  assign read_start = start_slot(read_bin);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      slot_pad[h] = read_first && {read_word, h[0]} < read_start;
      slot_end[h] = read_final && {read_word, h[0]} >= read_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  // the read stage and the macro output hold between reads, so these need no load enable
  always_ff @(posedge clk) begin
    fetch_bin <= read_bin;
    fetch_word <= read_word;
    fetch_buffer <= read_buffer;
    fetch_first <= read_first;
    // only a chunk's last block completes at slot 6
    fetch_link <= !read_final && read_fill == 3'd6;
    fetch_pad <= slot_pad;
    fetch_keep <= ~slot_pad & ~slot_end;
    fetch_spilled <= spill_fetch_half;
    fetch_spill_entry <= spill_fetch_entry;
  end

  // drain output
  logic [WORD_WIDTH-1:0] slot_data;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      slot_data[32*h+:32] = fetch_spilled[h] ? fetch_spill_entry[h] : (fetch_data[32*h+:32] & {32{fetch_keep[h]}}) | (ENTRY_PAD & {32{fetch_pad[h]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_buffer <= fetch_buffer;
    drain_word <= fetch_word;
    drain_data <= slot_data;
    drain_bin <= fetch_bin;
    drain_first <= fetch_first;
    drain_link <= fetch_link;
  end

  assign drain_busy = (|pending_valid) || read_valid || fetch_valid || drain_valid;

  // The writer may lower buffer_free as late as the cycle after the first word of a drain
  // arrives, so a buffer counts as taken from the read of its word 0 until its level has been
  // seen low and then high.
  logic [BUFFERS-1:0] buffer_claim;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      buffer_claim[b] = issue_start && next_buffer == BUFFER_WIDTH'(b);
      for (int d = 0; d < DRAINS; d++) begin
        if (pick[d] && pending_unread[d] && pending_buffer[d] == BUFFER_WIDTH'(b)) begin
          buffer_claim[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (rst) begin
        buffer_taken[b] <= 1'b0;
        buffer_seen_busy[b] <= 1'b0;
      end else if (buffer_claim[b]) begin
        buffer_taken[b] <= 1'b1;
        buffer_seen_busy[b] <= 1'b0;
      end else if (buffer_taken[b] && !buffer_seen_busy[b] && !buffer_free[b]) begin
        buffer_seen_busy[b] <= 1'b1;
      end else if (buffer_taken[b] && buffer_seen_busy[b] && buffer_free[b]) begin
        buffer_taken[b] <= 1'b0;
      end
    end
  end

  // end of frame flush
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_scan <= 1'b0;
      flush_wait <= 1'b0;
      flush_bin <= '0;
      flushed <= 1'b0;
    end else begin
      if (take_end) begin
        flush_scan <= 1'b1;
        flush_bin <= '0;
      end

      if (flush_advance) begin
        flush_bin <= flush_bin + 1'b1;
        if (flush_bin == BIN_WIDTH'(BINS_PER_BANK - 1)) begin
          flush_scan <= 1'b0;
          flush_wait <= 1'b1;
        end
      end

      if (flush_wait && !drain_busy && !(|spill_valid)) begin
        flush_wait <= 1'b0;
        flushed <= 1'b1;
      end

      if (frame_clear) begin
        flushed <= 1'b0;
      end
    end
  end

  // clock enable demand
  assign busy = in_valid || write_valid || drain_busy || (|spill_valid) || flush_scan || flush_wait || (|(buffer_taken & ~buffer_seen_busy));

endmodule
