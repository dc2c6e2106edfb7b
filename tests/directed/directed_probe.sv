module directed_probe
  import binner_model::*;
  import directed_stimulus::*;
#(
  parameter int BANK = 0
) (
  input logic clk,
  input logic read_enable,
  input logic [6:0] read_addr,
  input logic write_enable,
  input logic [6:0] write_addr,
  input logic [63:0] write_data,
  input logic [63:0] write_mask
);

  localparam int X_BIN = bank_bin(BANK, 0);
  localparam int C_BIN = bank_bin(BANK, 2);

  // macro history of this bank's bins in the current frame
  longint unsigned written_at [BINS][$];
  longint unsigned read_at [longint];
  int blocks_read [BINS];
  int drain_block [BINS][$];
  int drain_word [BINS][$];
  longint unsigned prim_written [int];
  int prim_write_number [int];
  int macro_writes;
  int completions;
  int drains_started;
  longint unsigned write_edges [$];

  function automatic void fail(string text);
    directed_tb.fail($sformatf("bank %0d macro: %s", BANK, text));
  endfunction

  function automatic void note(string text);
    directed_tb.note($sformatf("bank %0d macro: %s", BANK, text));
  endfunction

  function automatic longint read_key(int bin, int block, int word);
    return (longint'(bin) << 20) | (longint'(block) << 2) | longint'(word);
  endfunction

  function automatic void grow(int bin);
    while (written_at[bin].size() < directed_tb.frame.list[bin].size()) begin
      written_at[bin].push_back(0);
    end
  endfunction

  function automatic void clear();
    for (int bin = 0; bin < BINS; bin++) begin
      written_at[bin].delete();
      blocks_read[bin] = 0;
      drain_block[bin].delete();
      drain_word[bin].delete();
    end
    read_at.delete();
    prim_written.delete();
    prim_write_number.delete();
    completions = 0;
    drains_started = 0;
    write_edges.delete();
    macro_writes = 0;
  endfunction

  function automatic void macro_write(longint unsigned at_edge, logic [6:0] address, logic [63:0] data,
                                      logic [63:0] mask);
    int bin;
    int word;
    bin = bank_bin(BANK, int'(address[6:2]));
    word = int'(address[1:0]);
    macro_writes++;
    write_edges.push_back(at_edge);
    grow(bin);
    for (int half = 0; half < 2; half++) begin
      logic [31:0] entry;
      int slot;
      int found;
      int block;
      int placed_slot;
      if (mask[32 * half +: 32] == 0) begin
        continue;
      end
      if (~mask[32 * half +: 32] != 0) begin
        fail($sformatf("write to word %0d of bin %0d has the partial mask %h", word, bin, mask));
        continue;
      end
      entry = data[32 * half +: 32];
      slot = 2 * word + half;
      found = -1;
      for (int j = 0; block_base(bin, j) < directed_tb.frame.list[bin].size(); j++) begin
        int position;
        position = position_of(bin, j, slot);
        if (position >= 0 && position < directed_tb.frame.list[bin].size() && written_at[bin][position] == 0
            && directed_tb.frame.list[bin][position] == entry) begin
          found = position;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("wrote %h into slot %0d of bin %0d, which holds no unwritten entry of this frame there", entry,
                       slot, bin));
        continue;
      end
      written_at[bin][found] = at_edge;
      place(bin, found, block, placed_slot);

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
      end
    end
  endfunction

  function automatic void macro_read(longint unsigned at_edge, logic [6:0] address);
    int bin;
    int word;
    int block;
    int drain;
    bin = bank_bin(BANK, int'(address[6:2]));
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
    for (int half = 0; half < 2; half++) begin
      int position;
      position = position_of(bin, block, 2 * word + half);
      if (position >= 0 && position < directed_tb.frame.list[bin].size()
          && !(written_at[bin][position] != 0 && written_at[bin][position] < at_edge)) begin
        fail($sformatf("read word %0d of bin %0d block %0d before entry %0d (slot %0d) was in the macro", word, bin,
                       block, position, 2 * word + half));
      end
    end
  endfunction

  // Ports are sampled ahead of the edge and used at an edge of the bank's gated clock, since
  // the merged writes, the write timing and a read and write of one word show nowhere at the
  // block's ports.
  logic sampled_write;
  logic [6:0] sampled_write_addr;
  logic [63:0] sampled_data;
  logic [63:0] sampled_mask;
  logic sampled_read;
  logic [6:0] sampled_read_addr;
  longint unsigned at_edge;

  always @(posedge directed_tb.sample_strobe) begin
    sampled_write = write_enable;
    sampled_write_addr = write_addr;
    sampled_data = write_data;
    sampled_mask = write_mask;
    sampled_read = read_enable;
    sampled_read_addr = read_addr;
    at_edge = directed_tb.edge_count + 1;
  end

  always @(posedge clk) begin
    if (!(directed_tb.core_resetting || at_edge <= directed_tb.reset_window_end || !(sampled_write || sampled_read))) begin
      if (!directed_tb.frame_running) begin
        fail($sformatf("%s outside a frame", sampled_write ? "write" : "read"));
      end else begin
        if (sampled_write && sampled_read && sampled_write_addr == sampled_read_addr) begin
          fail($sformatf("reads and writes word %0d of bin %0d in one cycle", sampled_write_addr[1:0],
                         bank_bin(BANK, int'(sampled_write_addr[6:2]))));
        end
        if (sampled_write) begin
          macro_write(at_edge, sampled_write_addr, sampled_data, sampled_mask);
        end
        if (sampled_read) begin
          macro_read(at_edge, sampled_read_addr);
        end
      end
    end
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

  function automatic void expect_spilled(int prim, string name);
    if (!prim_written.exists(prim)) begin
      return;
    end
    if (latency(prim) <= 6) begin
      fail($sformatf("scenario not reached: %s (primitive %0d) was written %0d cycles after its handshake, not spilled",
                     name, prim, latency(prim)));
    end
  endfunction

  function automatic void expect_held(int prims [$], int first, int last, string what);
    for (int n = first; n <= last; n++) begin
      if (prim_written.exists(prims[n])) begin
        fail($sformatf("scenario not reached: entry %0d of %s reached the macro while L2 stalls", n, what));
      end
    end
  endfunction

  // every entry of this bank's bins written and then read
  function automatic void frame_end();
    for (int index = 0; index < BANK_BINS; index++) begin
      int bin;
      bin = bank_bin(BANK, index);
      grow(bin);
      for (int position = 0; position < directed_tb.frame.list[bin].size(); position++) begin
        int block;
        int slot;
        place(bin, position, block, slot);
        if (written_at[bin][position] == 0) begin
          fail($sformatf("entry %0d of bin %0d never reached the macro", position, bin));
        end else if (!(read_at.exists(read_key(bin, block, slot / 2))
                       && read_at[read_key(bin, block, slot / 2)] > written_at[bin][position])) begin
          fail($sformatf("entry %0d of bin %0d was not read after it was written", position, bin));
        end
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
    word_one = word_read(C_BIN, 0, 1);
    wait_end = prim_written[directed_tb.p[6]];
    if (writes_between(word_one, wait_end) != int'(wait_end - word_one - 1)) begin
      fail($sformatf("write port idle between the read of C's word 1 (cycle %0d) and P6's write (cycle %0d)", word_one,
                     wait_end));
    end
    if (!(word_read(C_BIN, 1, 1) > wait_end)) begin
      fail("C's final drain read word 1 before P6 was in the macro");
    end
    note($sformatf("P6 spilled, written %0d cycles after its handshake and %0d after its word was read; C's final drain read word 1 at +%0d",
                   latency(directed_tb.p[6]), wait_end - word_one,
                   word_read(C_BIN, 1, 1) - directed_tb.prim_accepted[directed_tb.p[6]]));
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
    if (!written_before(p[10], p[11])) begin
      fail("the completing P11 was written before P10 left the store");
    end
    if (!(word_read(C_BIN, 1, 3) > prim_written[p[11]])) begin
      fail("C's next drain read word 3 before P11 was written");
    end
    note($sformatf("cycles from handshake to macro: P6 %0d, P7 %0d, P8 %0d, P9 %0d, P10 %0d, P11 %0d", latency(p[6]),
                   latency(p[7]), latency(p[8]), latency(p[9]), latency(p[10]), latency(p[11])));
  endfunction

  // blocks 0 to 3 held by L2, block 4's drain waiting, slots 0 to 5 of block 5 in the store
  function automatic void store_full_held();
    int x [$];
    x = directed_tb.x;
    for (int n = 0; n < 40; n++) begin
      if (!prim_written.exists(x[n])) begin
        fail($sformatf("scenario not reached: entry %0d of X is not in the macro while L2 stalls", n));
      end
    end
    expect_held(x, 40, 46, "X");
    if (word_read(X_BIN, 4, 0) != 0) begin
      fail("scenario not reached: block 4 of X was read while L2 stalls");
    end
  endfunction

  // the queued entries settle at one a cycle
  function automatic void store_full_released();
    int x [$];
    x = directed_tb.x;
    if (!all_written(x)) begin
      return;
    end
    for (int n = 40; n < 46; n++) begin
      if (!written_before(x[n], x[46])) begin
        fail($sformatf("entry 46 of X was written before the spilled entry %0d", n));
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
      note($sformatf("L2 released at cycle %0d: the store's six entries written %0d to %0d cycles later, entry 46 at %0d, one entry a cycle from entry %0d at %0d",
                     release_edge, prim_written[x[40]] - release_edge, prim_written[x[45]] - release_edge,
                     prim_written[x[46]] - release_edge, recovered, prim_written[x[recovered]] - release_edge));
    end
  endfunction

  // slot 6 of C spilled, and slot 7 arriving after word 3 has been read
  function automatic void complete_wait_c();
    int p [$];
    p = directed_tb.p;
    void'(all_written('{p[9], p[10], p[11], directed_tb.stream[0]}));
    expect_spilled(p[9], "P9");
    expect_spilled(p[10], "P10");
    if (!(written_before(directed_tb.stream[0], p[9]) && written_before(directed_tb.stream[0], p[10]))) begin
      fail("scenario not reached: P9 and P10 left the store before the stream began");
    end
    if (!(word_read(C_BIN, 0, 3) != 0 && word_read(C_BIN, 0, 3) <= directed_tb.prim_accepted[p[11]] + 5)) begin
      fail("scenario not reached: P11 reached the bank before C's word 3 was read");
    end
    if (!(written_before(p[9], p[11]) && written_before(p[10], p[11]))) begin
      fail("the completing P11 was not written after C's spilled P9 and P10");
    end
    note($sformatf("slot 7 after word 3: P9 and P10 written %0d and %0d cycles after their handshakes, P11 %0d",
                   latency(p[9]), latency(p[10]), latency(p[11])));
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
    longint unsigned release_edge;
    w = directed_tb.w;
    release_edge = directed_tb.release_edge;
    if (!all_written(w[248:254])) begin
      return;
    end
    for (int n = 248; n < 254; n++) begin
      if (!written_before(w[n], w[254])) begin
        fail($sformatf("block 31 completed at slot 6 before its slot %0d left the store", n - 248));
      end
    end
    note($sformatf("block 31: L2 released at cycle %0d, block 30 read from +%0d, slots 0 to 5 written +%0d to +%0d, slot 6 at +%0d",
                   release_edge, word_read(directed_tb.link_bin, 30, 0) - release_edge, prim_written[w[248]] - release_edge,
                   prim_written[w[253]] - release_edge, prim_written[w[254]] - release_edge));
  endfunction

  function automatic void flush_spill_held();
    int x [$];
    x = directed_tb.x;
    if (prim_written.exists(x[40]) || prim_written.exists(x[41]) || word_read(X_BIN, 4, 0) != 0) begin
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
                   release_edge, word_read(X_BIN, 4, 0) - release_edge, prim_written[x[40]] - release_edge,
                   prim_written[x[41]] - release_edge, word_read(X_BIN, 5, 0) - release_edge));
  endfunction

  function automatic void expect_drains(int completed, int started);
    if (completions != completed || drains_started != started) begin
      fail($sformatf("scenario not reached: %0d blocks completed and %0d drains started, expected %0d and %0d",
                     completions, drains_started, completed, started));
    end
  endfunction

  // bank 0 with the store full and three drains waiting, L2 stalled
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

    if (BANK == focus_bank) begin
      case ({stage, ".", name})
        "starve.end": starve_end();
        "merge.bank_end": merge_end();
        "store_full.held": store_full_held();
        "store_full.released": store_full_released();
        "store_full.burst": store_full_burst();
        "store_full.bank_end": store_full_end();
        "complete_wait.c_done": complete_wait_c();
        "flush_spill.held": flush_spill_held();
        "flush_spill.bank_end": flush_spill_end();
        "drain_wrap.held": expect_drains(10, 4);
        "drain_wrap.end": note($sformatf("%0d drains with six waiting at once", drains_started));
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
    if (BANK == (focus_bank + 1) % BANKS) begin
      case ({stage, ".", name})
        "complete_wait.link_held": complete_wait_link_held();
        "complete_wait.bank_end": complete_wait_end();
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
  .BANK(BANK)
) u_directed_probe (
  .clk         (clk),
  .read_enable (read_valid),
  .read_addr   ({read_bin, read_word}),
  .write_enable(write_valid),
  .write_addr  ({write_bin, write_word}),
  .write_data  (write_data),
  .write_mask  (write_mask)
);
