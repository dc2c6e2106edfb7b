module directed_probe
  import binner_model::*;
  import directed_stimulus::*;
#(
  parameter int SPILLS = 8
) (
  input int bank,
  input logic clk,
  input logic read_enable,
  input logic [6:0] read_addr,
  input logic write_enable,
  input logic [6:0] write_addr,
  input logic [63:0] write_data,
  input logic [63:0] write_mask,
  input logic [SPILLS-1:0] spill_valid,
  input logic [SPILLS-1:0][4:0] spill_bin,
  input logic [SPILLS-1:0][1:0] spill_word,
  input logic [SPILLS-1:0] spill_high,
  input logic [SPILLS-1:0][31:0] spill_entry,
  input logic [SPILLS-1:0] spill_drained,
  input logic fetch_valid,
  input logic [6:0] fetch_addr,
  input logic [1:0] fetch_spilled,
  input logic [1:0][31:0] fetch_spill_entry,
  input logic [63:0] slot_data
);

  // The bank number is a port rather than a parameter, so that Verilator builds one probe for
  // all eight banks.
  int x_bin;
  int c_bin;

  assign x_bin = bank_bin(bank, 0);
  assign c_bin = bank_bin(bank, 2);

  // macro and spill store history of this bank's bins in the current frame
  longint unsigned written_at [BINS][$];
  longint unsigned spilled_at [BINS][$];
  longint unsigned given_at [BINS][$];
  bit marked [BINS][$];
  longint unsigned read_at [longint];
  int blocks_read [BINS];
  int drain_block [BINS][$];
  int drain_word [BINS][$];
  longint unsigned prim_written [int];
  longint unsigned prim_spilled [int];
  longint unsigned prim_given [int];
  int prim_write_number [int];
  int macro_writes;
  int completions;
  int drains_started;
  longint unsigned write_edges [$];

  // store entries as the probe follows them, by list position
  int store_bin [SPILLS];
  int store_position [SPILLS];

  // drain halves due at the fetch stage after a read
  typedef struct {
    int bin;
    int word;
    int position [2];
    bit from_store [2];
  } fetch_due_t;

  fetch_due_t fetch_due [$];
  longint unsigned previous_edge;

  function automatic void fail(string text);
    directed_tb.fail($sformatf("bank %0d macro: %s", bank, text));
  endfunction

  function automatic void note(string text);
    directed_tb.note($sformatf("bank %0d macro: %s", bank, text));
  endfunction

  function automatic longint read_key(int bin, int block, int word);
    /*verilator no_inline_task*/
    return (longint'(bin) << 20) | (longint'(block) << 2) | longint'(word);
  endfunction

  function automatic void grow(int bin);
    while (written_at[bin].size() < directed_tb.frame.list[bin].size()) begin
      written_at[bin].push_back(0);
      spilled_at[bin].push_back(0);
      given_at[bin].push_back(0);
      marked[bin].push_back(0);
    end
  endfunction

  function automatic void forget_store();
    for (int s = 0; s < SPILLS; s++) begin
      store_position[s] = -1;
    end
    fetch_due.delete();
  endfunction

  function automatic void clear();
    for (int bin = 0; bin < BINS; bin++) begin
      written_at[bin].delete();
      spilled_at[bin].delete();
      given_at[bin].delete();
      marked[bin].delete();
      blocks_read[bin] = 0;
      drain_block[bin].delete();
      drain_word[bin].delete();
    end
    read_at.delete();
    prim_written.delete();
    prim_spilled.delete();
    prim_given.delete();
    prim_write_number.delete();
    completions = 0;
    drains_started = 0;
    write_edges.delete();
    macro_writes = 0;
    forget_store();
  endfunction

  // list position of an entry of this frame at the slot, not yet in the macro or given to a drain
  function automatic int find_position(int bin, int slot, logic [31:0] entry);
    grow(bin);
    for (int j = 0; block_base(bin, j) < directed_tb.frame.list[bin].size(); j++) begin
      int position;
      position = position_of(bin, j, slot);
      if (position >= 0 && position < directed_tb.frame.list[bin].size() && written_at[bin][position] == 0
          && given_at[bin][position] == 0 && directed_tb.frame.list[bin][position] == entry) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic int held_slot(int bin, int position);
    for (int s = 0; s < SPILLS; s++) begin
      if (store_position[s] == position && store_bin[s] == bin) begin
        return s;
      end
    end
    return -1;
  endfunction

  // a completed block of this write, whose entries left in the store go to its drain
  int completed_bin;
  int completed_block;

  function automatic void macro_write(longint unsigned at_edge, logic [6:0] address, logic [63:0] data,
                                      logic [63:0] mask);
    int bin;
    int word;
    int head_position;
    int written [2];
    bin = bank_bin(bank, int'(address[6:2]));
    word = int'(address[1:0]);
    macro_writes++;
    write_edges.push_back(at_edge);
    grow(bin);
    head_position = -1;
    for (int half = 0; half < 2; half++) begin
      logic [31:0] entry;
      int slot;
      int found;
      int block;
      int placed_slot;
      written[half] = -1;
      if (mask[32 * half +: 32] == 0) begin
        continue;
      end
      if (~mask[32 * half +: 32] != 0) begin
        fail($sformatf("write to word %0d of bin %0d has the partial mask %h", word, bin, mask));
        continue;
      end
      entry = data[32 * half +: 32];
      slot = 2 * word + half;
      found = find_position(bin, slot, entry);
      if (found < 0) begin
        fail($sformatf("wrote %h into slot %0d of bin %0d, which holds no unwritten entry of this frame there", entry,
                       slot, bin));
        continue;
      end
      written[half] = found;
      written_at[bin][found] = at_edge;
      place(bin, found, block, placed_slot);
      if (marked[bin][found]) begin
        fail($sformatf("wrote entry %0d of bin %0d into the macro, although it was marked for block %0d's drain", found,
                       bin, block));
      end
      if (spilled_at[bin][found] == 0) begin
        head_position = found;
      end

      // the previous block's drain must have read this word at an earlier edge
      if (block > 0 && !(read_at.exists(read_key(bin, block - 1, word)) && read_at[read_key(bin, block - 1, word)] < at_edge)) begin
        fail($sformatf("wrote entry %0d of bin %0d into word %0d before block %0d's drain had read it", found, bin, word,
                       block - 1));
      end
      if (entry[31:30] != 2'b00 && !prim_written.exists(int'(entry[21:0]))) begin
        prim_written[int'(entry[21:0])] = at_edge;
        prim_write_number[int'(entry[21:0])] = macro_writes;
      end
      if (completes_block(bin, found)) begin
        completions++;
        completed_bin = bin;
        completed_block = block;
      end
    end

    // a head takes the entry of its word's other half from the store, unless it is marked
    if (head_position >= 0) begin
      int block;
      int slot;
      int other;
      place(bin, head_position, block, slot);
      other = position_of(bin, block, slot ^ 1);
      if (other >= 0 && other < written_at[bin].size() && held_slot(bin, other) >= 0 && !marked[bin][other]
          && written[0] != other && written[1] != other) begin
        fail($sformatf("wrote entry %0d of bin %0d without entry %0d of the same word, which waited in the store",
                       head_position, bin, other));
      end
    end
  endfunction

  function automatic void macro_read(longint unsigned at_edge, logic [6:0] address);
    int bin;
    int word;
    int block;
    int drain;
    fetch_due_t due;
    bin = bank_bin(bank, int'(address[6:2]));
    word = int'(address[1:0]);
    grow(bin);

    // A bin's final drain can start while its previous drain still has words to read, and the
    // read port then serves the lower word first, so a read goes to the oldest drain due for it.
    if (word == 0) begin
      drain_block[bin].push_back(blocks_read[bin]);
      drain_word[bin].push_back(0);
      blocks_read[bin]++;
      drains_started++;
    end
    drain = -1;
    foreach (drain_word[bin][index]) begin
      if (drain < 0 && drain_word[bin][index] == word) begin
        drain = index;
      end
    end
    if (drain < 0) begin
      fail($sformatf("read word %0d of bin %0d, which no drain of the bin was due to read", word, bin));
      return;
    end
    block = drain_block[bin][drain];
    if (word == 3) begin
      drain_block[bin].delete(drain);
      drain_word[bin].delete(drain);
    end else begin
      drain_word[bin][drain] = word + 1;
    end
    read_at[read_key(bin, block, word)] = at_edge;

    // a drain starts with every entry of its block that the store holds marked for it
    if (word == 0) begin
      for (int s = 0; s < SPILLS; s++) begin
        int held_block;
        int slot;
        if (store_position[s] >= 0 && store_bin[s] == bin) begin
          place(bin, store_position[s], held_block, slot);
          if (held_block <= block && !marked[bin][store_position[s]]) begin
            fail($sformatf("block %0d's drain of bin %0d started while the store held entry %0d unmarked", block, bin,
                           store_position[s]));
          end
        end
      end
    end

    // each entry of the word is in the macro, or else marked and taken from the store now
    due.bin = bin;
    due.word = word;
    for (int half = 0; half < 2; half++) begin
      int position;
      position = position_of(bin, block, 2 * word + half);
      if (position >= directed_tb.frame.list[bin].size()) begin
        position = -1;
      end
      due.position[half] = position;
      due.from_store[half] = 0;
      if (position < 0) begin
        continue;
      end
      if (marked[bin][position] && given_at[bin][position] == 0 && held_slot(bin, position) >= 0) begin
        due.from_store[half] = 1;
        given_at[bin][position] = at_edge;
        prim_given[int'(directed_tb.frame.list[bin][position][21:0])] = at_edge;
      end else if (!(written_at[bin][position] != 0 && written_at[bin][position] < at_edge)) begin
        fail($sformatf("read word %0d of bin %0d block %0d before entry %0d (slot %0d) was in the macro or marked in the store",
                       word, bin, block, position, 2 * word + half));
      end
    end
    fetch_due.push_back(due);
  endfunction

  // the drain takes each half from the store exactly where the read found it marked there
  function automatic void fetch_check();
    fetch_due_t due;
    if (fetch_due.size() == 0) begin
      return;
    end
    due = fetch_due.pop_front();
    if (!sampled_fetch_valid || bank_bin(bank, int'(sampled_fetch_addr[6:2])) != due.bin
        || int'(sampled_fetch_addr[1:0]) != due.word) begin
      fail($sformatf("fetch stage does not hold word %0d of bin %0d after its read", due.word, due.bin));
      return;
    end
    for (int half = 0; half < 2; half++) begin
      int position;
      logic [31:0] expected;
      position = due.position[half];
      if (sampled_fetch_spilled[half] && !due.from_store[half]) begin
        fail($sformatf("drain of word %0d of bin %0d takes half %0d from the store, which holds no marked entry of it",
                       due.word, due.bin, half));
      end else if (!sampled_fetch_spilled[half] && due.from_store[half]) begin
        fail($sformatf("drain of word %0d of bin %0d takes half %0d from the macro, although its entry was marked in the store",
                       due.word, due.bin, half));
      end
      if (position < 0) begin
        continue;
      end
      expected = directed_tb.frame.list[due.bin][position];
      if (due.from_store[half] && sampled_fetch_spill_entry[half] != expected) begin
        fail($sformatf("store gave %h to the drain for entry %0d of bin %0d, expected %h", sampled_fetch_spill_entry[half],
                       position, due.bin, expected));
      end
      if (sampled_slot_data[32 * half +: 32] != expected) begin
        fail($sformatf("drain of word %0d of bin %0d carries %h for entry %0d, expected %h", due.word, due.bin,
                       sampled_slot_data[32 * half +: 32], position, expected));
      end
    end
  endfunction

  // Entries are followed from the cycle they show in the store, each to its way out: written in
  // the next cycle, merged with a head or picked for a free cycle, or given to its block's drain.
  function automatic void store_track(longint unsigned at_edge);
    for (int s = 0; s < SPILLS; s++) begin
      int bin;
      int position;
      bin = bank_bin(bank, int'(sampled_spill_bin[s]));
      position = store_position[s];

      // an entry of no list of this frame is reported once
      if (position == -2) begin
        if (!sampled_spill_valid[s]) begin
          store_position[s] = -1;
        end
        continue;
      end
      if (position >= 0 && !sampled_spill_valid[s]) begin
        if (marked[store_bin[s]][position]) begin
          if (given_at[store_bin[s]][position] != previous_edge) begin
            fail($sformatf("entry %0d of bin %0d, marked for its drain, left the store at cycle %0d before its word was read",
                           position, store_bin[s], previous_edge));
          end
        end else if (written_at[store_bin[s]][position] != at_edge) begin
          fail($sformatf("entry %0d of bin %0d left the store at cycle %0d and was not written in the next cycle", position,
                         store_bin[s], previous_edge));
        end
        store_position[s] = -1;
      end else if (position >= 0) begin
        if (bin != store_bin[s] || int'({sampled_spill_word[s], sampled_spill_high[s]}) != position_slot(bin, position)
            || sampled_spill_entry[s] != directed_tb.frame.list[bin][position]) begin
          fail($sformatf("store entry %0d changed while it held entry %0d of bin %0d", s, position, store_bin[s]));
        end
        if (given_at[bin][position] != 0 && given_at[bin][position] < at_edge) begin
          fail($sformatf("entry %0d of bin %0d stayed in the store after its drain took it", position, bin));
          store_position[s] = -1;
        end
      end else if (sampled_spill_valid[s]) begin
        int slot;
        int block;
        slot = int'({sampled_spill_word[s], sampled_spill_high[s]});
        position = find_position(bin, slot, sampled_spill_entry[s]);
        if (position < 0 || held_slot(bin, position) >= 0) begin
          fail($sformatf("store holds %h for slot %0d of bin %0d, which is no entry of this frame waiting there",
                         sampled_spill_entry[s], slot, bin));
          store_position[s] = -2;
          continue;
        end
        store_bin[s] = bin;
        store_position[s] = position;
        spilled_at[bin][position] = previous_edge;
        prim_spilled[int'(sampled_spill_entry[s][21:0])] = previous_edge;

        // an entry goes into the store only while the previous block's drain has its word unread
        place(bin, position, block, slot);
        if (block == 0 || (read_at.exists(read_key(bin, block - 1, slot / 2)) && read_at[read_key(bin, block - 1, slot / 2)] <= previous_edge)) begin
          fail($sformatf("spilled entry %0d of bin %0d, whose word was not waiting for a drain", position, bin));
        end
      end
    end
  endfunction

  function automatic int position_slot(int bin, int position);
    /*verilator no_inline_task*/
    int block;
    int slot;
    place(bin, position, block, slot);
    return slot;
  endfunction

  // At a completing append the store's entries of the block are marked for its drain, except one
  // merged into the head's write, and no entry is marked otherwise.
  function automatic void mark_check();
    for (int s = 0; s < SPILLS; s++) begin
      int bin;
      int position;
      int block;
      int slot;
      bin = store_bin[s];
      position = store_position[s];
      if (position < 0) begin
        continue;
      end
      place(bin, position, block, slot);
      // the probe follows the store after a missed mark, so that the errors that follow show its effect
      if (bin == completed_bin && block == completed_block) begin
        if (!sampled_spill_drained[s]) begin
          fail($sformatf("entry %0d of bin %0d was left unmarked in the store when block %0d completed", position, bin,
                         block));
        end
        marked[bin][position] = sampled_spill_drained[s];
      end else if (sampled_spill_drained[s] && !marked[bin][position]) begin
        fail($sformatf("entry %0d of bin %0d is marked for its drain before its block completed", position, bin));
        marked[bin][position] = 1;
      end else if (!sampled_spill_drained[s] && marked[bin][position]) begin
        fail($sformatf("entry %0d of bin %0d is no longer marked for its drain", position, bin));
        marked[bin][position] = 0;
      end
    end
  endfunction

  // Ports are sampled ahead of the edge and used at an edge of the bank's gated clock, since
  // the merged writes, the write timing, the spill store and a read and write of one word show
  // nowhere at the block's ports.
  logic sampled_write;
  logic [6:0] sampled_write_addr;
  logic [63:0] sampled_data;
  logic [63:0] sampled_mask;
  logic sampled_read;
  logic [6:0] sampled_read_addr;
  logic [SPILLS-1:0] sampled_spill_valid;
  logic [SPILLS-1:0][4:0] sampled_spill_bin;
  logic [SPILLS-1:0][1:0] sampled_spill_word;
  logic [SPILLS-1:0] sampled_spill_high;
  logic [SPILLS-1:0][31:0] sampled_spill_entry;
  logic [SPILLS-1:0] sampled_spill_drained;
  logic sampled_fetch_valid;
  logic [6:0] sampled_fetch_addr;
  logic [1:0] sampled_fetch_spilled;
  logic [1:0][31:0] sampled_fetch_spill_entry;
  logic [63:0] sampled_slot_data;
  longint unsigned at_edge;

  always @(posedge directed_tb.sample_strobe) begin
    sampled_write = write_enable;
    sampled_write_addr = write_addr;
    sampled_data = write_data;
    sampled_mask = write_mask;
    sampled_read = read_enable;
    sampled_read_addr = read_addr;
    sampled_spill_valid = spill_valid;
    sampled_spill_bin = spill_bin;
    sampled_spill_word = spill_word;
    sampled_spill_high = spill_high;
    sampled_spill_entry = spill_entry;
    sampled_spill_drained = spill_drained;
    sampled_fetch_valid = fetch_valid;
    sampled_fetch_addr = fetch_addr;
    sampled_fetch_spilled = fetch_spilled;
    sampled_fetch_spill_entry = fetch_spill_entry;
    sampled_slot_data = slot_data;
    at_edge = directed_tb.edge_count + 1;
  end

  always @(posedge clk) begin
    if (directed_tb.core_resetting || at_edge <= directed_tb.reset_window_end) begin
      forget_store();
    end else if (!directed_tb.frame_running) begin
      if (sampled_write || sampled_read) begin
        fail($sformatf("%s outside a frame", sampled_write ? "write" : "read"));
      end
      if (sampled_spill_valid != 0) begin
        fail("spill store holds an entry outside a frame");
      end
      forget_store();
    end else begin
      fetch_check();
      if (sampled_write && sampled_read && sampled_write_addr == sampled_read_addr) begin
        fail($sformatf("reads and writes word %0d of bin %0d in one cycle", sampled_write_addr[1:0],
                       bank_bin(bank, int'(sampled_write_addr[6:2]))));
      end
      completed_bin = -1;
      completed_block = -1;
      if (sampled_write) begin
        macro_write(at_edge, sampled_write_addr, sampled_data, sampled_mask);
      end
      store_track(at_edge);
      mark_check();
      if (sampled_read) begin
        macro_read(at_edge, sampled_read_addr);
      end
    end
    previous_edge = at_edge;
  end

  // stage queries
  function automatic longint latency(int prim);
    if (!prim_written.exists(prim) || !directed_tb.prim_accepted.exists(prim)) begin
      return -1;
    end
    return longint'(prim_written[prim]) - longint'(directed_tb.prim_accepted[prim]);
  endfunction

  function automatic bit written_before(int first, int second);
    return prim_written.exists(first) && prim_written.exists(second) && prim_written[first] < prim_written[second];
  endfunction

  function automatic longint unsigned word_read(int bin, int block, int word);
    return read_at.exists(read_key(bin, block, word)) ? read_at[read_key(bin, block, word)] : 0;
  endfunction

  function automatic int writes_between(longint unsigned from_edge, longint unsigned to_edge);
    int count;
    count = 0;
    foreach (write_edges[index]) begin
      if (write_edges[index] > from_edge && write_edges[index] < to_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit all_written(int prims [$]);
    foreach (prims[index]) begin
      if (!prim_written.exists(prims[index])) begin
        fail($sformatf("primitive %0d never reached the macro", prims[index]));
        return 0;
      end
    end
    return 1;
  endfunction

  // in the macro, or given to its drain from the store
  function automatic bit reached(int prim);
    return prim_written.exists(prim) || prim_given.exists(prim);
  endfunction

  function automatic bit all_reached(int prims [$]);
    foreach (prims[index]) begin
      if (!reached(prims[index])) begin
        fail($sformatf("primitive %0d never reached the macro or its drain", prims[index]));
        return 0;
      end
    end
    return 1;
  endfunction

  // cycle in which an entry left the store, written or given to its drain
  function automatic longint unsigned left_store(int prim);
    if (prim_given.exists(prim)) begin
      return prim_given[prim];
    end
    return prim_written.exists(prim) ? prim_written[prim] - 1 : 0;
  endfunction

  function automatic longint since_accepted(int prim, longint unsigned at_edge);
    return longint'(at_edge) - longint'(directed_tb.prim_accepted[prim]);
  endfunction

  function automatic void expect_spilled(int prim, string name);
    if (!reached(prim)) begin
      return;
    end
    if (!prim_spilled.exists(prim)) begin
      fail($sformatf("scenario not reached: %s (primitive %0d) was written %0d cycles after its handshake, not spilled",
                     name, prim, latency(prim)));
    end
  endfunction

  function automatic void expect_given(int prim, string name);
    if (!prim_given.exists(prim)) begin
      fail($sformatf("%s (primitive %0d) was not given to its drain from the store", name, prim));
    end
  endfunction

  function automatic void expect_held(int prims [$], int first, int last, string what);
    for (int n = first; n <= last; n++) begin
      if (reached(prims[n])) begin
        fail($sformatf("scenario not reached: entry %0d of %s reached the macro while L2 stalls", n, what));
      end
    end
  endfunction

  // every entry of this bank's bins written and then read, or given to its drain
  function automatic void frame_end();
    for (int index = 0; index < BANK_BINS; index++) begin
      int bin;
      bin = bank_bin(bank, index);
      grow(bin);
      for (int position = 0; position < directed_tb.frame.list[bin].size(); position++) begin
        int block;
        int slot;
        place(bin, position, block, slot);
        if (given_at[bin][position] != 0) begin
          continue;
        end
        if (marked[bin][position]) begin
          fail($sformatf("entry %0d of bin %0d was marked for its drain and never taken by it", position, bin));
        end else if (written_at[bin][position] == 0) begin
          fail($sformatf("entry %0d of bin %0d never reached the macro", position, bin));
        end else if (!(read_at.exists(read_key(bin, block, slot / 2))
                       && read_at[read_key(bin, block, slot / 2)] > written_at[bin][position])) begin
          fail($sformatf("entry %0d of bin %0d was not read after it was written", position, bin));
        end
      end
    end
    for (int s = 0; s < SPILLS; s++) begin
      if (store_position[s] >= 0) begin
        fail($sformatf("entry %0d of bin %0d is still in the store at the end of the frame", store_position[s],
                       store_bin[s]));
      end
    end
  endfunction

  // checks of each stage at the points that the testbench marks
  int recovered;

  function automatic void starve_end();
    longint unsigned word_one;
    longint unsigned wait_end;
    if (!all_written('{directed_tb.p[6], directed_tb.stream[0]})) begin
      return;
    end
    expect_spilled(directed_tb.p[6], "P6");
    if (!written_before(directed_tb.stream[0], directed_tb.p[6])) begin
      fail("scenario not reached: P6 reached the macro before the stream's first entry");
    end
    word_one = word_read(c_bin, 0, 1);
    wait_end = prim_written[directed_tb.p[6]];
    if (writes_between(word_one, wait_end) != int'(wait_end - word_one - 1)) begin
      fail($sformatf("write port idle between the read of C's word 1 (cycle %0d) and P6's write (cycle %0d)", word_one,
                     wait_end));
    end
    if (!(word_read(c_bin, 1, 1) > wait_end)) begin
      fail("C's final drain read word 1 before P6 was in the macro");
    end
    note($sformatf("P6 spilled, written %0d cycles after its handshake and %0d after its word was read; C's final drain read word 1 at +%0d",
                   latency(directed_tb.p[6]), wait_end - word_one,
                   word_read(c_bin, 1, 1) - directed_tb.prim_accepted[directed_tb.p[6]]));
  endfunction

  function automatic void merge_end();
    int p [$];
    p = directed_tb.p;
    if (!all_written(p[6:11])) begin
      return;
    end
    expect_spilled(p[6], "P6");
    if (prim_write_number[p[6]] != prim_write_number[p[7]]) begin
      fail("P6 and P7 did not reach the macro in one write of both halves");
    end
    for (int n = 8; n <= 10; n++) begin
      expect_spilled(p[n], $sformatf("P%0d", n));
    end
    if (prim_write_number[p[10]] != prim_write_number[p[11]]) begin
      fail("the completing P11 did not take P10 from the store into its own write");
    end
    if (!(word_read(c_bin, 1, 3) > prim_written[p[11]])) begin
      fail("C's next drain read word 3 before P11 was written");
    end
    note($sformatf("cycles from handshake to macro: P6 %0d, P7 %0d, P8 %0d, P9 %0d, P10 %0d, P11 %0d", latency(p[6]),
                   latency(p[7]), latency(p[8]), latency(p[9]), latency(p[10]), latency(p[11])));
  endfunction

  // blocks 0 to 3 of X held by L2, X's block 4 and Y's block 0 waiting, the store full
  function automatic void store_full_held();
    int x [$];
    int y [$];
    x = directed_tb.x;
    y = directed_tb.y;
    for (int n = 0; n < 40; n++) begin
      if (!prim_written.exists(x[n])) begin
        fail($sformatf("scenario not reached: entry %0d of X is not in the macro while L2 stalls", n));
      end
    end
    for (int n = 0; n < 6; n++) begin
      if (!prim_written.exists(y[n])) begin
        fail($sformatf("scenario not reached: entry %0d of Y is not in the macro while L2 stalls", n));
      end
    end
    expect_held(x, 40, 46, "X");
    expect_held(y, 6, 7, "Y");
    if (word_read(x_bin, 4, 0) != 0) begin
      fail("scenario not reached: block 4 of X was read while L2 stalls");
    end
    if ($countones(sampled_spill_valid) != SPILLS) begin
      fail($sformatf("scenario not reached: the store holds %0d of its %0d entries while L2 stalls",
                     $countones(sampled_spill_valid), SPILLS));
    end
  endfunction

  // the queued entries settle at one a cycle
  function automatic void store_full_released();
    int x [$];
    x = directed_tb.x;
    if (!all_reached(x) || !all_reached(directed_tb.y) || !all_written(x[46:59])) begin
      return;
    end
    for (int n = 40; n < 46; n++) begin
      if (!(written_before(x[n], x[46]) || prim_given.exists(x[n]))) begin
        fail($sformatf("entry 46 of X was written before the spilled entry %0d, which was not marked for block 5's drain", n));
      end
    end
    recovered = 59;
    while (recovered > 47 && prim_written[x[recovered - 1]] + 1 == prim_written[x[recovered]]) begin
      recovered--;
    end
  endfunction

  function automatic void store_full_burst();
    int burst [$];
    burst = directed_tb.burst;
    for (int n = 1; n < 24 && all_written(burst); n++) begin
      if (prim_written[burst[n]] != prim_written[burst[n - 1]] + 1) begin
        fail($sformatf("burst entry %0d reached the macro %0d cycles after entry %0d", n,
                       prim_written[burst[n]] - prim_written[burst[n - 1]], n - 1));
      end
    end
  endfunction

  function automatic void store_full_end();
    int x [$];
    longint unsigned release_edge;
    x = directed_tb.x;
    release_edge = directed_tb.release_edge;
    if (prim_written.exists(x[46]) && prim_written.exists(x[recovered])) begin
      int given;
      given = 0;
      for (int n = 40; n < 46; n++) begin
        given += prim_given.exists(x[n]) ? 1 : 0;
      end
      note($sformatf("L2 released at cycle %0d: X's entries 40 to 45 left the store %0d to %0d cycles later with %0d given to the drain, entry 46 written at %0d, one entry a cycle from entry %0d at %0d",
                     release_edge, left_store(x[40]) - release_edge, left_store(x[45]) - release_edge, given,
                     prim_written[x[46]] - release_edge, recovered, prim_written[x[recovered]] - release_edge));
    end
  endfunction

  // slot 6 of C spilled, and slot 7 arriving after word 3 has been read
  function automatic void complete_wait_c();
    int p [$];
    p = directed_tb.p;
    if (!all_reached('{p[9], p[10], p[11], directed_tb.stream[0]})) begin
      return;
    end
    expect_spilled(p[9], "P9");
    expect_spilled(p[10], "P10");
    if (!(left_store(p[9]) >= prim_written[directed_tb.stream[0]] && left_store(p[10]) >= prim_written[directed_tb.stream[0]])) begin
      fail("scenario not reached: P9 and P10 left the store before the stream began");
    end
    if (!(word_read(c_bin, 0, 3) != 0 && word_read(c_bin, 0, 3) <= directed_tb.prim_accepted[p[11]] + 5)) begin
      fail("scenario not reached: P11 reached the bank before C's word 3 was read");
    end

    // The stream leaves P9 and P10 no free write cycle, so the completing P11 takes P10 into
    // its own write and leaves P9 marked for block 1's drain, without waiting for either.
    if (!prim_written.exists(p[11]) || latency(p[11]) > 9) begin
      fail($sformatf("the completing P11 reached the macro %0d cycles after its handshake, more than the 9 of an entry without contention",
                     latency(p[11])));
    end
    if (!(prim_written.exists(p[10]) && prim_write_number[p[10]] == prim_write_number[p[11]])) begin
      fail("the completing P11 did not take P10 from the store into its own write");
    end
    expect_given(p[9], "P9, in the store when P11 completed C's block 1,");
    note($sformatf("slot 7 after word 3: P11 written %0d cycles after its handshake together with P10, P9 given to block 1's drain %0d cycles after its handshake",
                   latency(p[11]), prim_given.exists(p[9]) ? since_accepted(p[9], prim_given[p[9]]) : -1));
  endfunction

  // block 31 of a chunk completing at slot 6 with slots 0 to 5 in the store
  function automatic void complete_wait_link_held();
    if (word_read(directed_tb.link_bin, 30, 0) != 0) begin
      fail("scenario not reached: block 30 of the bin was read while L2 stalls");
    end
    expect_held(directed_tb.w, 248, 254, "the link bin");
  endfunction

  function automatic void complete_wait_end();
    int w [$];
    int given;
    longint unsigned release_edge;
    w = directed_tb.w;
    release_edge = directed_tb.release_edge;
    if (!all_reached(w[248:254]) || !all_written(w[254:254])) begin
      return;
    end
    given = 0;
    for (int n = 248; n < 254; n++) begin
      if (prim_given.exists(w[n])) begin
        given++;
      end else if (!written_before(w[n], w[254])) begin
        fail($sformatf("block 31 completed at slot 6 before its slot %0d was written, and left it unmarked", n - 248));
      end
    end
    if (given == 0) begin
      fail("scenario not reached: block 31 completed at slot 6 with none of slots 0 to 5 in the store");
    end
    note($sformatf("block 31: L2 released at cycle %0d, block 30 read from +%0d, slot 6 written at +%0d, slots 0 to 5 left the store +%0d to +%0d with %0d given to the drain",
                   release_edge, word_read(directed_tb.link_bin, 30, 0) - release_edge, prim_written[w[254]] - release_edge,
                   left_store(w[248]) - release_edge, left_store(w[253]) - release_edge, given));
  endfunction

  // block 6 of Y complete, its drain waiting for a buffer with entries marked in the store
  int wait_marked;
  longint unsigned wait_free;

  function automatic void complete_wait_held();
    int v [$];
    int held;
    int wait_bin;
    longint unsigned completed_at;
    v = directed_tb.v;
    wait_bin = directed_tb.wait_bin;
    wait_marked = 0;
    wait_free = 0;
    if (!all_written(v[47:47])) begin
      return;
    end
    if (word_read(wait_bin, 6, 0) != 0) begin
      fail("scenario not reached: block 6 of Y was read while L2 stalls");
    end
    for (int n = 48; n < 53; n++) begin
      expect_spilled(v[n], $sformatf("entry %0d of Y", n));
    end
    held = 0;
    for (int s = 0; s < SPILLS; s++) begin
      int block;
      int slot;
      if (store_position[s] >= 0 && store_bin[s] == wait_bin) begin
        held++;
        place(wait_bin, store_position[s], block, slot);
        if (block == 6 && marked[wait_bin][store_position[s]]) begin
          wait_marked++;
        end
      end
    end
    completed_at = prim_written[v[47]];
    wait_free = at_edge - completed_at - longint'(writes_between(completed_at, at_edge));
    if (wait_marked < 2 || held != SPILLS || wait_free < 50) begin
      fail($sformatf("scenario not reached: %0d entries of block 6 marked and %0d of the %0d store entries held, with %0d free write cycles since block 6 completed",
                     wait_marked, held, SPILLS, wait_free));
    end
  endfunction

  function automatic void complete_wait_released();
    int v [$];
    int given;
    v = directed_tb.v;
    if (!all_reached(v)) begin
      return;
    end
    given = 0;
    for (int n = 40; n < 47; n++) begin
      if (prim_given.exists(v[n])) begin
        given++;
        if (prim_given[v[n]] < directed_tb.release_edge) begin
          fail($sformatf("entry %0d of Y went to block 6's drain before L2 was released", n));
        end
      end
    end
    if (given != wait_marked) begin
      fail($sformatf("%0d entries of block 6 were given to its drain, but %0d were marked while it waited", given,
                     wait_marked));
    end
    note($sformatf("block 6 of Y: %0d entries marked in the full store through %0d free write cycles, given to the drain %0d to %0d cycles after L2 was released",
                   given, wait_free, left_store(v[43]) - directed_tb.release_edge,
                   left_store(v[45]) - directed_tb.release_edge));
  endfunction

  function automatic void flush_spill_held();
    int x [$];
    x = directed_tb.x;
    if (prim_written.exists(x[40]) || prim_written.exists(x[41]) || word_read(x_bin, 4, 0) != 0) begin
      fail("scenario not reached: entries 40 and 41 of X should wait in the store behind block 4's drain");
    end
  endfunction

  function automatic void flush_spill_end();
    int x [$];
    longint unsigned release_edge;
    x = directed_tb.x;
    release_edge = directed_tb.release_edge;
    if (!all_written(x[40:41])) begin
      return;
    end
    note($sformatf("L2 released at cycle %0d: block 4 read word 0 at +%0d, slots 0 and 1 written at +%0d and +%0d, final drain read word 0 at +%0d",
                   release_edge, word_read(x_bin, 4, 0) - release_edge, prim_written[x[40]] - release_edge,
                   prim_written[x[41]] - release_edge, word_read(x_bin, 5, 0) - release_edge));
  endfunction

  function automatic void expect_drains(int completed, int started);
    if (completions != completed || drains_started != started) begin
      fail($sformatf("scenario not reached: %0d blocks completed and %0d drains started, expected %0d and %0d",
                     completions, drains_started, completed, started));
    end
  endfunction

  // bank 0 with slots 0 to 6 of X's block 5 in the store and three drains waiting, L2 stalled
  function automatic void stall_bank0();
    expect_held(directed_tb.x, 40, 46, "X");
    if (completions - drains_started != 3) begin
      fail($sformatf("scenario not reached: %0d drains waiting, expected 3", completions - drains_started));
    end
  endfunction

  function automatic void point(string name, int focus_bank);
    string stage;
    stage = directed_tb.stage;
    if (name == "frame_start") begin
      clear();
    end else if (name == "frame_end") begin
      frame_end();
    end

    if (bank == focus_bank) begin
      case ({stage, ".", name})
        "starve.end": starve_end();
        "merge.bank_end": merge_end();
        "store_full.held": store_full_held();
        "store_full.released": store_full_released();
        "store_full.burst": store_full_burst();
        "store_full.bank_end": store_full_end();
        "complete_wait.c_done": complete_wait_c();
        "complete_wait.wait_held": complete_wait_held();
        "complete_wait.bank_end": complete_wait_released();
        "flush_spill.held": flush_spill_held();
        "flush_spill.bank_end": flush_spill_end();
        "drain_wrap.held": expect_drains(12, 4);
        "drain_wrap.end": note($sformatf("%0d drains with eight waiting at once", drains_started));
        "gate.held": expect_drains(5, 4);
        "core_reset.held": stall_bank0();
        "ctl_reset.held": stall_bank0();
        "core_reset.frame_end": expect_spilled(directed_tb.p[6], "P6 of the second frame");
        "two_frames.frame_end": begin
          expect_spilled(directed_tb.p[6], $sformatf("P6 of frame %0d", directed_tb.frame_number));
          expect_spilled(directed_tb.p[10], $sformatf("P10 of frame %0d", directed_tb.frame_number));
        end
        default: ;
      endcase
    end
    if (bank == (focus_bank + 1) % BANKS) begin
      case ({stage, ".", name})
        "complete_wait.link_held": complete_wait_link_held();
        "complete_wait.link_done": complete_wait_end();
        default: ;
      endcase
    end
  endfunction

  // the testbench appends the names of its points, and each bank handles every one once
  int points_seen;

  initial begin
    clear();
    points_seen = 0;
    forever begin
      @(directed_tb.point_marked);
      while (points_seen < directed_tb.points.size()) begin
        point(directed_tb.points[points_seen], directed_tb.point_banks[points_seen]);
        points_seen++;
      end
    end
  end

endmodule

bind list_bank directed_probe #(
  .SPILLS(SPILLS)
) u_directed_probe (
  .bank             (BANK),
  .clk              (clk),
  .read_enable      (read_valid),
  .read_addr        ({read_bin, read_word}),
  .write_enable     (write_valid),
  .write_addr       ({write_bin, write_word}),
  .write_data       (write_data),
  .write_mask       (write_mask),
  .spill_valid      (spill_valid),
  .spill_bin        (spill_bin),
  .spill_word       (spill_word),
  .spill_high       (spill_high),
  .spill_entry      (spill_entry),
  .spill_drained    (spill_drained),
  .fetch_valid      (fetch_valid),
  .fetch_addr       ({fetch_bin, fetch_word}),
  .fetch_spilled    (fetch_spilled),
  .fetch_spill_entry(fetch_spill_entry),
  .slot_data        (slot_data)
);
