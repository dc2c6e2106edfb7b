const
  -- The liveness check is too slow for the whole model, so it runs with the
  -- partner left out.
  partner_traffic: 1;
  check_liveness: 0;

  -- 1 forwards only the pointer that the reading block needs and 2 reads the
  -- tail word while it is being written. Both are expected to fail.
  tail_forwarding: 0;

  -- 0 for append_stall writes an entry at once although its word is unread,
  -- and 0 for buffer_guard lets a drain read while the writer still shows the
  -- buffer free from its previous block. Both are expected to fail.
  append_stall: 1;
  buffer_guard: 1;

  -- Each 0 removes one check of the spill store and is expected to fail: a
  -- completing append that ignores the store, a spilled entry written while
  -- its word is unread, a final drain started with an entry of its bin in
  -- the store, and a merge with the other half of any word.
  completion_waits: 1;
  spill_waits: 1;
  flush_waits: 1;
  merge_match: 1;

  -- The bank has six drain slots. With two bins at most four drains are
  -- pending, one block drain a bin and one final drain a bin, because a block
  -- completes only after the drain of the block before has read word 3. Four
  -- slots therefore leave out nothing.
  drain_slots: 4;

  -- The bank has six spill entries. Every rule of the store reads one entry
  -- or asks whether the store holds an entry of a bin: the merge, the write
  -- of the oldest ready entry, the completion and the flush. Two entries
  -- already give two entries of one bin or of both bins, two of one word,
  -- an older and a younger ready entry and a full store.
  spill_entries: 2;

  -- assembly buffers of the bank, taken in rotation
  buffers: 3;

  -- The run with the partner has bin 0 only, whose tail word the partner
  -- shares, because both bins with the partner do not end in five minutes.
  bins: 2;
  partner: bins;
  chunk_blocks: 2;
  tag_limit: 47;

  stale: -1;
  entry_pad: -2;
  entry_end: -3;
  entry_link: -4;

  head_end: bins;
  head_none: bins + 1;

  tail_stale: 0;
  tail_other: 1;
  tail_values: 2 + (bins + 1) * (chunk_blocks + 1);

type
  bin_t: 0 .. bins - 1;
  any_bin_t: 0 .. bins;
  slot_t: 0 .. 7;
  word_t: 0 .. 3;
  half_t: 0 .. 1;
  tag_t: 0 .. tag_limit;

  -- an entry is its tag times 8 plus the slot it was appended to
  value_t: entry_link .. tag_limit * 8 + 7;
  block_t: 0 .. chunk_blocks - 1;
  drain_t: 0 .. drain_slots - 1;
  drain_count_t: 0 .. drain_slots;
  buffer_t: 0 .. buffers - 1;
  tail_t: 0 .. tail_values - 1;
  tail_word_t: 0 .. bins - 1;

  bin_state_t: record
    fill: slot_t;
    block: block_t;
    has: boolean;
    first: boolean;
  end;

  spill_t: 0 .. spill_entries - 1;
  spill_pick_t: 0 .. spill_entries;
  action_t: enum { action_write, action_spill, action_stall };

  spill_entry_t: record
    valid: boolean;
    bin: bin_t;
    word: word_t;
    half: half_t;
    value: value_t;
  end;

  -- stage 6 register, one masked write of the macro
  macro_write_t: record
    valid: boolean;
    bin: bin_t;
    word: word_t;
    mask: array [half_t] of boolean;
    data: array [half_t] of value_t;
  end;

  -- block and final are carried for the checks only
  drain_slot_t: record
    valid: boolean;
    granted: boolean;
    bin: bin_t;
    next: word_t;
    buffer: buffer_t;
    first: boolean;
    link: boolean;
    final: boolean;
    fill: slot_t;
    block: block_t;
  end;

  read_t: record
    valid: boolean;
    bin: bin_t;
    word: word_t;
    buffer: buffer_t;
    first: boolean;
    link: boolean;
    final: boolean;
    fill: slot_t;
    block: block_t;
  end;

  drain_word_t: record
    valid: boolean;
    bin: bin_t;
    word: word_t;
    buffer: buffer_t;
    low: value_t;
    high: value_t;
    first: boolean;
    link: boolean;
    final: boolean;
    block: block_t;
  end;

  buffer_state_t: enum { buffer_idle, buffer_filling, buffer_complete, buffer_sending };
  owner_t: enum { owner_none, owner_bank, owner_writer };

  assembly_t: record
    state: buffer_state_t;
    words: 0 .. 4;
    slot: array [slot_t] of value_t;
    bin: bin_t;
    first: boolean;
    link: boolean;
    final: boolean;
    block: block_t;
  end;

  -- sources below buffers are the bank's buffers, buffers is the partner
  writer_stage_t: record
    valid: boolean;
    source: 0 .. buffers;
    bin: any_bin_t;
    first: boolean;
    link: boolean;
    block: block_t;
  end;

  tail_write_t: record
    valid: boolean;
    word: tail_word_t;
    data: array [half_t] of tail_t;
  end;

var
  -- list bank
  head: 0 .. head_none;
  ended: boolean;
  flushed: boolean;
  bin_state: array [bin_t] of bin_state_t;
  macro: array [bin_t] of array [slot_t] of value_t;
  macro_write: macro_write_t;

  -- spilled entries, oldest first
  store: array [spill_t] of spill_entry_t;
  next_buffer: buffer_t;
  buffer_taken: array [buffer_t] of boolean;
  buffer_seen_low: array [buffer_t] of boolean;

  -- pending drains, oldest first
  drain: array [drain_t] of drain_slot_t;
  read: read_t;
  read_data: drain_word_t;
  drain_out: drain_word_t;

  -- block writer
  buffer_free: array [buffer_t] of boolean;
  assembly: array [buffer_t] of assembly_t;
  send_buffer: buffer_t;
  stage1: writer_stage_t;
  stage2: writer_stage_t;
  stage2_tail: array [half_t] of tail_t;
  stage3: tail_write_t;
  tail: array [tail_word_t] of array [half_t] of tail_t;
  started: array [any_bin_t] of boolean;

  -- Partner bank and the checks. Tags are sequence numbers per bin relative
  -- to the oldest entry that has not been written to L2.
  partner_pending: boolean;
  partner_started: boolean;
  partner_block: block_t;
  issued: array [bin_t] of tag_t;
  owner: array [buffer_t] of owner_t;

-- Bin i of the model is bin within bank bin_number(i) of bank 0. The partner
-- is the same bin within bank of bank 1, whose tail pointer shares a word
-- with model bin 0.
function bin_number(i: bin_t): 0 .. 31;
begin
  switch i
    case 0: return 0;
    case 1: return 7;
  else
    return 3;
  end;
end;

function start_slot(i: bin_t): slot_t;
var
  number: 0 .. 31;
begin
  number := bin_number(i);
  return (number / 4 + 2 * (number % 4)) % 8;
end;

function tail_word(g: any_bin_t): tail_word_t;
begin
  if g = partner then
    return 0;
  end;
  return g;
end;

function tail_half(g: any_bin_t): half_t;
begin
  if g = partner then
    return 1;
  end;
  return 0;
end;

function tail_value(g: any_bin_t; block: 0 .. chunk_blocks): tail_t;
begin
  return 2 + g * (chunk_blocks + 1) + block;
end;

function entry(tag: tag_t; n: slot_t): value_t;
begin
  return tag * 8 + n;
end;

function slot_of(value: value_t): slot_t;
begin
  return value % 8;
end;

procedure clear_macro_write(var value: macro_write_t);
begin
  undefine value;
  value.valid := false;
end;

procedure clear_spill(var value: spill_entry_t);
begin
  undefine value;
  value.valid := false;
end;

procedure clear_drain(var value: drain_slot_t);
begin
  undefine value;
  value.valid := false;
end;

procedure clear_read(var value: read_t);
begin
  undefine value;
  value.valid := false;
end;

procedure clear_drain_word(var value: drain_word_t);
begin
  undefine value;
  value.valid := false;
end;

procedure clear_stage(var value: writer_stage_t);
begin
  undefine value;
  value.valid := false;
end;

procedure clear_tail_write(var value: tail_write_t);
begin
  undefine value;
  value.valid := false;
end;

procedure clear_assembly(var value: assembly_t);
begin
  undefine value;
  value.state := buffer_idle;
  value.words := 0;
end;

procedure clear_bin(i: bin_t);
begin
  bin_state[i].fill := start_slot(i);
  bin_state[i].block := 0;
  bin_state[i].has := false;
  bin_state[i].first := true;
end;

procedure reset_frame();
begin
  head := head_none;
  ended := false;
  flushed := false;
  for i: bin_t do
    clear_bin(i);
    issued[i] := 0;
    for n: slot_t do
      macro[i][n] := stale;
    end;
  end;
  clear_macro_write(macro_write);
  for s: spill_t do
    clear_spill(store[s]);
  end;
  for d: drain_t do
    clear_drain(drain[d]);
  end;
  next_buffer := 0;
  for b: buffer_t do
    buffer_taken[b] := false;
    buffer_seen_low[b] := false;
  end;
  clear_read(read);
  clear_drain_word(read_data);
  clear_drain_word(drain_out);
  for b: buffer_t do
    buffer_free[b] := true;
    clear_assembly(assembly[b]);
    owner[b] := owner_none;
  end;
  send_buffer := 0;
  clear_stage(stage1);
  clear_stage(stage2);
  undefine stage2_tail;
  clear_tail_write(stage3);
  for w: tail_word_t do
    tail[w][0] := tail_stale;
    if w = 0 then
      tail[w][1] := tail_stale;
    else
      tail[w][1] := tail_other;
    end;
  end;
  for g: any_bin_t do
    started[g] := false;
  end;
  partner_pending := false;
  partner_started := false;
  partner_block := 0;
end;

-- stage 5 decisions

-- a word is unread until every pending drain of its bin has selected its read
function unread(i: bin_t; word: word_t): boolean;
begin
  for d: drain_t do
    if drain[d].valid & drain[d].bin = i & drain[d].next <= word then
      return true;
    end;
  end;
  return false;
end;

function completes(i: bin_t): boolean;
begin
  return bin_state[i].fill = 7 | (bin_state[i].fill = 6 & bin_state[i].block = chunk_blocks - 1);
end;

function pending(): drain_count_t;
var
  count: drain_count_t;
begin
  count := 0;
  for d: drain_t do
    if drain[d].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function slot_free(): boolean;
begin
  return !drain[drain_slots - 1].valid;
end;

function store_holds(i: bin_t): boolean;
begin
  for s: spill_t do
    if store[s].valid & store[s].bin = i then
      return true;
    end;
  end;
  return false;
end;

function store_empty(): boolean;
begin
  for s: spill_t do
    if store[s].valid then
      return false;
    end;
  end;
  return true;
end;

-- the store is packed, so its first free entry follows its youngest entry
function store_free(): spill_pick_t;
begin
  for s: spill_t do
    if !store[s].valid then
      return s;
    end;
  end;
  return spill_entries;
end;

function store_ready(s: spill_t): boolean;
begin
  return store[s].valid & (spill_waits = 0 | !unread(store[s].bin, store[s].word));
end;

function oldest_ready(): spill_pick_t;
begin
  for s: spill_t do
    if store_ready(s) then
      return s;
    end;
  end;
  return spill_entries;
end;

-- spilled entry of the other half of the word that the head writes
function merge_entry(i: bin_t; n: slot_t): spill_pick_t;
begin
  for s: spill_t do
    if store[s].valid & store[s].half != n % 2
      & (merge_match = 0 | (store[s].bin = i & store[s].word = n / 2)) then
      return s;
    end;
  end;
  return spill_entries;
end;

-- The guard holds a buffer from the cycle in which a drain takes it until
-- buffer_free has been low and then high again, because the level stays
-- high for a few cycles after the drain's first read.
function buffer_open(b: buffer_t): boolean;
begin
  return buffer_free[b] & (buffer_guard = 0 | !buffer_taken[b] | buffer_seen_low[b]);
end;

function head_waits(): boolean;
begin
  return append_stall = 1 & unread(head, bin_state[head].fill / 2);
end;

-- the landing buffer head is written, spilled or held
function head_action(): action_t;
var
  i: bin_t;
begin
  i := head;
  if completes(i) then
    if head_waits() | !slot_free() | (completion_waits = 1 & store_holds(i)) then
      return action_stall;
    end;
    return action_write;
  end;
  if !head_waits() then
    return action_write;
  end;
  if store_free() < spill_entries then
    return action_spill;
  end;
  return action_stall;
end;

function head_leaves(): boolean;
begin
  if head = head_none then
    return true;
  end;
  if head = head_end then
    return !ended;
  end;
  return !ended & head_action() != action_stall;
end;

function buffers_idle(): boolean;
begin
  for b: buffer_t do
    if assembly[b].state != buffer_idle then
      return false;
    end;
  end;
  return true;
end;

function frame_done(): boolean;
begin
  return flushed & !partner_pending & !stage1.valid & !stage2.valid & !stage3.valid
    & buffers_idle();
end;

-- The partner completes a block only while a block of model bin 0 is in
-- the writer, which is where the two share a tail word.
function bin_zero_in_writer(): boolean;
begin
  for b: buffer_t do
    if assembly[b].state = buffer_complete & assembly[b].bin = 0 then
      return true;
    end;
  end;
  return (stage1.valid & stage1.bin = 0) | (stage2.valid & stage2.bin = 0);
end;

procedure create_drain(d: drain_t; i: bin_t; final: boolean);
begin
  assert "drain slot taken" !drain[d].valid;
  drain[d].valid := true;
  drain[d].granted := false;
  drain[d].bin := i;
  drain[d].next := 0;
  drain[d].buffer := next_buffer;
  drain[d].first := bin_state[i].first;
  drain[d].link := !final & bin_state[i].block = chunk_blocks - 1;
  drain[d].final := final;
  drain[d].block := bin_state[i].block;
  if final then
    drain[d].fill := bin_state[i].fill;
  else
    undefine drain[d].fill;
  end;
  next_buffer := (next_buffer + 1) % buffers;
end;

procedure grant(d: drain_t);
begin
  assert "drain claims a buffer that is not free" owner[drain[d].buffer] = owner_none;
  owner[drain[d].buffer] := owner_bank;
  drain[d].granted := true;
end;

procedure remove_spill(s: spill_t);
begin
  for k: spill_t do
    if k >= s & k < spill_entries - 1 then
      store[k] := store[k + 1];
    end;
  end;
  clear_spill(store[spill_entries - 1]);
end;

procedure remove_drain(d: drain_t);
begin
  for k: drain_t do
    if k >= d & k < drain_slots - 1 then
      drain[k] := drain[k + 1];
    end;
  end;
  clear_drain(drain[drain_slots - 1]);
end;

-- loads the read address register with the drain's next word
procedure issue_read(d: drain_t);
begin
  assert "read for a drain without its buffer" drain[d].valid & drain[d].granted;
  read.valid := true;
  read.bin := drain[d].bin;
  read.word := drain[d].next;
  read.buffer := drain[d].buffer;
  read.first := drain[d].first;
  read.link := drain[d].link;
  read.final := drain[d].final;
  read.block := drain[d].block;
  if drain[d].final then
    read.fill := drain[d].fill;
  end;
  if drain[d].next = 3 then
    remove_drain(d);
  else
    drain[d].next := drain[d].next + 1;
  end;
end;

-- output checks of one block of the bank, returning its number of entries
function checked_entries(b: buffer_t): 0 .. 8;
var
  low: slot_t;
  count: 0 .. 8;
  n: 0 .. 8;
  value: value_t;
begin
  low := 0;
  if assembly[b].first then
    low := start_slot(assembly[b].bin);
  end;
  count := 0;
  n := 0;
  while n < 8 do
    value := assembly[b].slot[n];
    if n = 7 & assembly[b].link then
      value := entry_link;
    end;
    if n < low then
      assert "slot below the start slot is not PAD" value = entry_pad;
    elsif value >= 0 & n = low + count then
      assert "entry out of order, lost or duplicated" value / 8 = count;
      count := count + 1;
    elsif n = 7 & assembly[b].link then
      assert "link block without seven entries" n = low + count;
    else
      assert "stale or misplaced slot" value = entry_end & assembly[b].final;
    end;
    n := n + 1;
  end;
  assert "full block not completely filled" assembly[b].final | assembly[b].link | low + count = 8;
  assert "link block without seven entries" !assembly[b].link | low + count = 7;
  return count;
end;

procedure renumber(i: bin_t; count: 0 .. 8);
var
  shift: 0 .. 64;
begin
  assert "entry count" issued[i] >= count;
  issued[i] := issued[i] - count;
  shift := 8 * count;
  for n: slot_t do
    if macro[i][n] >= 0 then
      assert "entry left twice" macro[i][n] >= shift;
      macro[i][n] := macro[i][n] - shift;
    end;
  end;
  if macro_write.valid & macro_write.bin = i then
    for h: half_t do
      if macro_write.mask[h] then
        assert "entry left twice" macro_write.data[h] >= shift;
        macro_write.data[h] := macro_write.data[h] - shift;
      end;
    end;
  end;
  for s: spill_t do
    if store[s].valid & store[s].bin = i then
      assert "entry left twice" store[s].value >= shift;
      store[s].value := store[s].value - shift;
    end;
  end;
  if read_data.valid & read_data.bin = i then
    if read_data.low >= 0 then
      read_data.low := read_data.low - shift;
    end;
    if read_data.high >= 0 then
      read_data.high := read_data.high - shift;
    end;
  end;
  if drain_out.valid & drain_out.bin = i then
    if drain_out.low >= 0 then
      drain_out.low := drain_out.low - shift;
    end;
    if drain_out.high >= 0 then
      drain_out.high := drain_out.high - shift;
    end;
  end;
  for b: buffer_t do
    if assembly[b].state != buffer_idle & assembly[b].bin = i then
      for n: slot_t do
        if n < 2 * assembly[b].words & assembly[b].slot[n] >= 0 then
          assert "entry left twice" assembly[b].slot[n] >= shift;
          assembly[b].slot[n] := assembly[b].slot[n] - shift;
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  reset_frame();
end;

rule "frame clear"
  frame_done()
==>
begin
  for i: bin_t do
    assert "entries never written to L2" issued[i] = 0;
  end;
  reset_frame();
end;

-- One rule firing is one clock cycle. The landing buffer presents an entry,
-- the END token or nothing, the writer may be held by the L2 port or the
-- allocator, and the partner bank may complete a block.
ruleset arrival: 0 .. head_none; stall: boolean; raise: boolean do
  rule "cycle"
    !frame_done()
    & (arrival = head_none | (head_leaves() & head != head_end & !ended))
    & (!stall | stage2.valid)
    & (!raise | (partner_traffic = 1 & !partner_pending & !flushed & bin_zero_in_writer()))
  ==>
  var
    advance: boolean;
    move: boolean;
    tail_read: boolean;
    forwarded: boolean;
    index: tail_t;
    new_tail: tail_t;
    g: any_bin_t;
    word: tail_word_t;
    write_valid: boolean;
    write_word: tail_word_t;
    write_data: array [half_t] of tail_t;
    checked: boolean;
    checked_bin: bin_t;
    checked_count: 0 .. 8;
    source: 0 .. buffers;
    take: boolean;
    i: bin_t;
    n: slot_t;
    d: drain_t;
    pick: boolean;
    popped: boolean;
    action: action_t;
    merge: spill_pick_t;
    ready: spill_pick_t;
    free_entry: spill_pick_t;
    flush_step: boolean;
    scanned: boolean;
    created: boolean;
    found: boolean;
    readers: drain_count_t;
    free_in: array [buffer_t] of boolean;
    open: array [buffer_t] of boolean;
    granted_now: array [buffer_t] of boolean;
    fill: 0 .. 8;
    value: value_t;
  begin
    -- stage 5 decides on the registers of the cycle before any of them change
    action := action_stall;
    merge := spill_entries;
    if head < head_end & !ended then
      action := head_action();
      if action = action_write then
        merge := merge_entry(head, bin_state[head].fill);
      end;
    end;
    ready := oldest_ready();
    free_entry := store_free();
    flush_step := ended & !flushed & slot_free();
    for b: buffer_t do
      free_in[b] := buffer_free[b];
      open[b] := buffer_open(b);
      granted_now[b] := false;
    end;
    cover "writer held with a block behind it" stall & stage1.valid;

    -- writer modify stage
    advance := stage2.valid & !stall;
    checked := false;
    write_valid := false;
    if advance then
      g := stage2.bin;
      assert "first flag disagrees with the started bit" stage2.first = !started[g];
      if stage2.first then
        index := tail_value(g, 0);
        started[g] := true;
      else
        index := stage2_tail[tail_half(g)];
      end;
      assert "block written at the wrong index" index = tail_value(g, stage2.block);
      if stage2.link then
        new_tail := tail_value(g, 0);
      else
        new_tail := tail_value(g, stage2.block + 1);
      end;
      write_valid := true;
      write_word := tail_word(g);
      write_data[0] := stage2_tail[0];
      write_data[1] := stage2_tail[1];
      write_data[tail_half(g)] := new_tail;
      if stage2.source < buffers then
        assert "buffer sent that the writer does not own" owner[stage2.source] = owner_writer;
        assert "buffer sent twice" assembly[stage2.source].state = buffer_sending;
        checked := true;
        checked_bin := assembly[stage2.source].bin;
        checked_count := checked_entries(stage2.source);
        cover "link block sent" stage2.link;
        cover "final block sent" assembly[stage2.source].final;
        cover "first block sent as a final block" stage2.first & assembly[stage2.source].final;
        clear_assembly(assembly[stage2.source]);
        owner[stage2.source] := owner_none;
      end;
    end;

    -- writer read stage, with the tail word forwarded from the writes that
    -- have not reached the macro when the read is sampled. The read is not
    -- issued while the write stage writes the same word.
    if stage1.valid then
      word := tail_word(stage1.bin);
      tail_read := tail_forwarding = 2 | !(stage3.valid & stage3.word = word);
      assert "read and write of one tail word in one cycle"
        !(tail_read & stage3.valid & stage3.word = word);
    end;
    move := stage1.valid & (!stage2.valid | advance);
    if move then
      cover "tail word forwarded from the write stage" write_valid & write_word = word;
      cover "tail word forwarded from the write of the cycle before"
        stage3.valid & stage3.word = word & !(write_valid & write_word = word);
      cover "tail word forwarded between the two pointers of a word"
        partner_traffic = 0 | (write_valid & write_word = word & g != stage1.bin);
      for h: half_t do
        forwarded := tail_forwarding != 1 | h = tail_half(stage1.bin);
        if forwarded & write_valid & write_word = word then
          stage2_tail[h] := write_data[h];
        elsif forwarded & !tail_read & stage3.valid & stage3.word = word then
          stage2_tail[h] := stage3.data[h];
        else
          stage2_tail[h] := tail[word][h];
        end;
      end;
    end;

    -- writer write stage
    if stage3.valid then
      tail[stage3.word][0] := stage3.data[0];
      tail[stage3.word][1] := stage3.data[1];
    end;
    if write_valid then
      stage3.valid := true;
      stage3.word := write_word;
      stage3.data[0] := write_data[0];
      stage3.data[1] := write_data[1];
    else
      clear_tail_write(stage3);
    end;
    if move then
      stage2 := stage1;
    elsif advance then
      clear_stage(stage2);
      undefine stage2_tail;
    end;

    -- writer arbiter, with the partner first as the worst case of the round
    -- robin over eight banks
    if !stage1.valid | move then
      take := assembly[send_buffer].state = buffer_complete;
      if partner_pending then
        stage1.valid := true;
        stage1.source := buffers;
        stage1.bin := partner;
        stage1.first := !partner_started;
        stage1.link := partner_block = chunk_blocks - 1;
        stage1.block := partner_block;
        partner_pending := false;
        partner_started := true;
        partner_block := (partner_block + 1) % chunk_blocks;
      elsif take then
        stage1.valid := true;
        stage1.source := send_buffer;
        stage1.bin := assembly[send_buffer].bin;
        stage1.first := assembly[send_buffer].first;
        stage1.link := assembly[send_buffer].link;
        stage1.block := assembly[send_buffer].block;
        assembly[send_buffer].state := buffer_sending;
        send_buffer := (send_buffer + 1) % buffers;
            else
        clear_stage(stage1);
      end;
    end;
    if raise then
      partner_pending := true;
    end;

    -- writer assembly buffers
    if drain_out.valid then
      source := drain_out.buffer;
      assert "drain word into a buffer the bank does not own" owner[source] = owner_bank;
      assert "drain word out of order" assembly[source].words = drain_out.word;
      if drain_out.word = 0 then
        assert "drain into a busy buffer" assembly[source].state = buffer_idle;
        assembly[source].state := buffer_filling;
        assembly[source].bin := drain_out.bin;
        assembly[source].first := drain_out.first;
        assembly[source].link := drain_out.link;
        assembly[source].final := drain_out.final;
        assembly[source].block := drain_out.block;
      else
        assert "drain words of two blocks mixed" assembly[source].bin = drain_out.bin;
      end;
      assembly[source].slot[2 * drain_out.word] := drain_out.low;
      assembly[source].slot[2 * drain_out.word + 1] := drain_out.high;
      assembly[source].words := assembly[source].words + 1;
      if assembly[source].words = 4 then
        assembly[source].state := buffer_complete;
        owner[source] := owner_writer;
      end;
    end;
    for b: buffer_t do
      buffer_free[b] := assembly[b].state = buffer_idle;
    end;

    -- Stage 6, one masked write. It is checked ahead of the read of the same
    -- cycle, so a write over a word that is read in that cycle counts as an
    -- overwrite.
    if macro_write.valid then
      for h: half_t do
        if macro_write.mask[h] then
          n := 2 * macro_write.word + h;
          assert "append overwrites an entry that its drain has not read"
            macro[macro_write.bin][n] = stale;
          macro[macro_write.bin][n] := macro_write.data[h];
        end;
      end;
    end;

    -- drain path: read sampled at this edge, data registered with slot
    -- replacement, then sent to the writer. A slot that is passed on
    -- unreplaced has been consumed and is marked stale. A replaced slot may
    -- still hold an entry for the other drain of the bin.
    drain_out := read_data;
    if read.valid then
      assert "read and write of one macro word in one cycle"
        !(macro_write.valid & macro_write.bin = read.bin & macro_write.word = read.word);
      read_data.valid := true;
      read_data.bin := read.bin;
      read_data.word := read.word;
      read_data.buffer := read.buffer;
      read_data.first := read.first;
      read_data.link := read.link;
      read_data.final := read.final;
      read_data.block := read.block;
      fill := 8;
      if read.final then
        fill := read.fill;
      end;
      for half: half_t do
        n := 2 * read.word + half;
        value := macro[read.bin][n];
        if read.first & n < start_slot(read.bin) then
          value := entry_pad;
        elsif n >= fill then
          value := entry_end;
        else
          assert "drain reads a slot before its entry is written"
            value != stale | (read.link & n = 7);
          macro[read.bin][n] := stale;
        end;
        if half = 0 then
          read_data.low := value;
        else
          read_data.high := value;
        end;
      end;
    else
      clear_drain_word(read_data);
    end;

    -- stage 5
    clear_macro_write(macro_write);
    clear_read(read);
    pick := true;
    popped := false;
    created := false;
    scanned := false;

    -- With two bins a completing append finds every slot taken only when
    -- there is one slot, and the flush only when there are fewer than four.
    -- A cover that a size cannot reach is made true for that size, and so is
    -- every cover that needs both bins.
    if head < head_end & !ended & action != action_write then
      cover "entry waits on an unread word" head_waits();
      cover "entry waits behind a drain that waits for its buffer"
        exists k: drain_t do drain[k].valid & !drain[k].granted & drain[k].bin = head end;
      cover "block completion waits for a drain slot"
        drain_slots > 1
        | (completes(head) & !slot_free() & !head_waits());
      cover "block completion waits for the store"
        completes(head) & slot_free() & !head_waits();
      cover "entry stalls with the store full"
        action = action_stall & !completes(head);
    end;
    cover "spilled entries of both bins"
      bins = 1 | drain_slots = 1 | spill_entries = 1 | (store_holds(0) & store_holds(1));
    cover "flush waits for a drain slot"
      bins = 1 | drain_slots > 3
      | (ended & !flushed & !flush_step & exists j: bin_t do bin_state[j].has end);

    -- a waiting drain takes its buffer in the cycle in which it is free
    for k: drain_t do
      if drain[k].valid & !drain[k].granted then
        if open[drain[k].buffer] & !granted_now[drain[k].buffer] then
          grant(k);
          granted_now[drain[k].buffer] := true;
          cover "waiting drain takes its buffer" true;
        end;
      end;
    end;

    if action = action_write then
      i := head;
      n := bin_state[i].fill;
      assert "tag range" issued[i] < tag_limit;
      macro_write.valid := true;
      macro_write.bin := i;
      macro_write.word := n / 2;
      macro_write.mask[n % 2] := true;
      macro_write.data[n % 2] := entry(issued[i], n);
      macro_write.mask[1 - n % 2] := false;
      if merge < spill_entries then
        macro_write.mask[1 - n % 2] := true;
        macro_write.data[1 - n % 2] := store[merge].value;
        remove_spill(merge);
        cover "spilled entry written with the head" true;
      end;
      issued[i] := issued[i] + 1;
      bin_state[i].has := true;
      if completes(i) then
        create_drain(pending(), i, false);
        created := true;
        bin_state[i].fill := 0;
        bin_state[i].block := (bin_state[i].block + 1) % chunk_blocks;
        bin_state[i].first := false;
      else
        bin_state[i].fill := n + 1;
      end;
      popped := true;
    elsif action = action_spill then
      i := head;
      n := bin_state[i].fill;
      assert "tag range" issued[i] < tag_limit;
      store[free_entry].valid := true;
      store[free_entry].bin := i;
      store[free_entry].word := n / 2;
      store[free_entry].half := n % 2;
      store[free_entry].value := entry(issued[i], n);
      issued[i] := issued[i] + 1;
      bin_state[i].has := true;
      bin_state[i].fill := n + 1;
      popped := true;
      cover "entry spilled" true;
    elsif head = head_end & !ended then
      ended := true;
      popped := true;
    elsif flush_step then
      for j: bin_t do
        if !scanned & bin_state[j].has then
          scanned := true;
          if flush_waits = 0 | !store_holds(j) then
            create_drain(pending(), j, true);
            created := true;
            clear_bin(j);
          else
            cover "flush waits for the store" true;
          end;
        end;
      end;
    end;
    if popped | head = head_none then
      head := arrival;
    end;

    -- A cycle without a write of the head writes the oldest ready spilled
    -- entry. The head spilled in this cycle sits above it, so the removal
    -- keeps the store in arrival order.
    if action != action_write & ready < spill_entries then
      cover "spilled entry written alone" true;
      cover "younger spilled entry also ready"
        spill_entries = 1 | exists s: spill_t do s > ready & store_ready(s) end;
      macro_write.valid := true;
      macro_write.bin := store[ready].bin;
      macro_write.word := store[ready].word;
      macro_write.mask[store[ready].half] := true;
      macro_write.data[store[ready].half] := store[ready].value;
      macro_write.mask[1 - store[ready].half] := false;
      remove_spill(ready);
    end;

    -- a new drain whose buffer is free reads word 0 in its own cycle
    if created then
      d := pending() - 1;
      cover "all drain slots taken" bins = 1 | !slot_free();
      cover "two drains of one bin pending"
        drain_slots = 1 | exists k: drain_t do k < d & drain[k].bin = drain[d].bin end;
      if open[drain[d].buffer] & !granted_now[drain[d].buffer] then
        grant(d);
        granted_now[drain[d].buffer] := true;
        issue_read(d);
        pick := false;
      else
        cover "new drain waits for its buffer" true;
        cover "guard holds a buffer that the writer shows free"
          bins = 1 | drain_slots = 1
          | (free_in[drain[d].buffer] & buffer_taken[drain[d].buffer]
            & !buffer_seen_low[drain[d].buffer]);
      end;
    end;

    -- buffer guards
    for b: buffer_t do
      if granted_now[b] then
        buffer_taken[b] := true;
        buffer_seen_low[b] := false;
      elsif open[b] then
        buffer_taken[b] := false;
        buffer_seen_low[b] := false;
      elsif buffer_taken[b] & !free_in[b] then
        buffer_seen_low[b] := true;
      end;
    end;

    -- read scheduler, lowest next word first and ties to the older drain
    if pick then
      found := false;
      readers := 0;
      for k: drain_t do
        if drain[k].valid & drain[k].granted then
          readers := readers + 1;
          if !found then
            d := k;
            found := true;
          elsif drain[k].next < drain[d].next then
            d := k;
          end;
        end;
      end;
      if found then
        cover "two drains read in turn" drain_slots = 1 | readers > 1;
        issue_read(d);
      end;
    end;

    -- end of the frame in this bank
    flushed := ended & pending() = 0 & !read.valid & !read_data.valid & !drain_out.valid
      & !macro_write.valid;
    for j: bin_t do
      if bin_state[j].has then
        flushed := false;
      end;
    end;

    if checked then
      renumber(checked_bin, checked_count);
    end;
  end;
end;

liveness "every frame ends" check_liveness = 0 | frame_done();

liveness "every spilled entry is written" check_liveness = 0 | store_empty();

-- entries in the macro, the stage 6 register and the store are at their own slot
function entries_in_place(): boolean;
begin
  for i: bin_t do
    for n: slot_t do
      if macro[i][n] >= 0 & slot_of(macro[i][n]) != n then
        return false;
      end;
    end;
  end;
  if macro_write.valid then
    for h: half_t do
      if macro_write.mask[h] then
        if slot_of(macro_write.data[h]) != 2 * macro_write.word + h then
          return false;
        end;
      end;
    end;
  end;
  for s: spill_t do
    if store[s].valid then
      if slot_of(store[s].value) != 2 * store[s].word + store[s].half then
        return false;
      end;
    end;
  end;
  return true;
end;

-- each entry of a partial block is held exactly once, in the macro, the
-- stage 6 register or the store
function partial_entries_held(): boolean;
var
  low: slot_t;
  value: value_t;
  count: 0 .. spill_entries + 2;
begin
  for i: bin_t do
    low := 0;
    if bin_state[i].first then
      low := start_slot(i);
    end;
    for n: slot_t do
      if n >= low & n < bin_state[i].fill then
        value := entry(issued[i] - bin_state[i].fill + n, n);
        count := 0;
        if macro[i][n] = value then
          count := count + 1;
        end;
        if macro_write.valid then
          if macro_write.bin = i & macro_write.word = n / 2 & macro_write.mask[n % 2] then
            if macro_write.data[n % 2] = value then
              count := count + 1;
            end;
          end;
        end;
        for s: spill_t do
          if store[s].valid then
            if store[s].bin = i & store[s].word = n / 2 & store[s].half = n % 2
              & store[s].value = value then
              count := count + 1;
            end;
          end;
        end;
        if count != 1 then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "spilled entry lost or written twice" partial_entries_held();

invariant "entry held at a slot it was not appended to" entries_in_place();

invariant "store not empty when the bank reports flushed" !flushed | store_empty();

-- the store holds its entries from entry 0 up, in the order in which they arrived
function store_in_order(): boolean;
begin
  for s: spill_t do
    for k: spill_t do
      if k > s & store[k].valid then
        if !store[s].valid then
          return false;
        end;
        if store[s].bin = store[k].bin & store[s].value > store[k].value then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "store out of arrival order" store_in_order();
