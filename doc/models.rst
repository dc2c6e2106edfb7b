Tile binner protocol models
===========================

Two Murphi models check the protocols of the tile binner before and beside its RTL. The crossbar
model covers the messages between the bin walker, the crossbar with its skid and hold bit, a bank
queue and the landing buffer. The bank model covers one list bank's append and drain pipeline,
cycle by cycle, together with the block writer's assembly buffers and its read-modify-write of the
tail pointers, with the bank's spill store. Both are checked with Rumur. ``make model`` builds the
verifiers into ``build/model`` with ``cc -O2 -mcx16``, runs them on ``MODEL_THREADS`` threads (two
unless set) and fails on any error. It then runs ``make model-broken``, which checks that nine
variants that break a rule of the design fail with the expected error. The broken variants run on
one thread, so that each stops at the same counterexample in every run. Every run ends within five
minutes on three threads, and ``make model`` takes about 15 minutes. It is not part of CI.

Each rule firing of a model is one clock cycle. Every register of the cycle is read before it is
written, so the state after a firing is the state after the clock edge. The environment (the
walker's next window, a stalled consumer, the L2 port, a neighbouring bank) is a choice made anew
in each cycle. Fields of an idle register are undefined, so that they do not multiply the states.
A message that a unit does not expect in its state is an assertion, for example a write into a
full queue or a drain word into a buffer that the bank does not own.

Results
-------

.. list-table:: Runs of ``make model`` with ``MODEL_THREADS=3``. The broken variants run on one thread.
   :header-rows: 1
   :widths: 24 34 14 16 12

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
   * - ``crossbar``
     - as in the file
     - 17,680
     - 338,720
     - 8 s
   * - ``bank``
     - two buffers, two spill entries, four drain slots, partner left out
     - 1,250,044
     - 4,783,196
     - 45 s
   * - ``bank_three_buffers``
     - three buffers, one spill entry, partner left out
     - 5,069,815
     - 22,040,373
     - 202 s
   * - ``bank_partner``
     - three buffers, two spill entries, model bin 0 and the partner
     - 329,085
     - 1,619,127
     - 11 s
   * - ``bank_liveness``
     - as ``bank``, liveness checked
     - 1,250,044
     - 4,783,196
     - 140 s
   * - ``bank_one_slot``
     - as ``bank_liveness``, one drain slot
     - 903,316
     - 3,738,139
     - 104 s
   * - ``crossbar_r1``
     - window taken while hold is set
     - 5,304
     - 78,728
     - fails, 2 s
   * - ``bank_pointer_forwarding``
     - only the reading block's pointer forwarded
     - 268,392
     - 820,996
     - fails, 19 s
   * - ``bank_tail_read``
     - tail word read while it is written
     - 12,428
     - 29,144
     - fails, 1 s
   * - ``bank_append_stall``
     - entry with an unread word written at once
     - 54,174
     - 146,399
     - fails, 3 s
   * - ``bank_buffer_guard``
     - buffer guard removed
     - 339
     - 483
     - fails, 0 s
   * - ``bank_completion_waits``
     - completing append ignores the store
     - 1,018,825
     - 3,659,690
     - fails, 88 s
   * - ``bank_spill_waits``
     - spilled entry written while its word is unread
     - 92,174
     - 259,194
     - fails, 6 s
   * - ``bank_flush_waits``
     - final drain started with an entry of its bin in the store
     - 180,178
     - 595,029
     - fails, 14 s
   * - ``bank_merge_match``
     - merge takes the other half of any word
     - 90,527
     - 256,606
     - fails, 6 s

The six passing runs report no error and hit every cover statement that their size can reach. Each failing run stops at
the assertion or invariant named in Counterexamples, and, on one thread, at the same state count in
every run. The times leave out compilation and were taken on a machine shared with other jobs.
The whole of ``make model`` took 14 minutes, of which about 3 went to compiling the verifiers.
The longest run, ``bank_three_buffers``, stays within five minutes with about 100 s to spare.

Crossbar model
--------------

The model has 3 lanes, 2 banks with two write ports each, queues of depth 2 and landing buffers of
2 entries. This is the smallest size at which two windows compete for one bank and a refused lane
must wait in the skid. Each cycle in which the walker loads, it presents no window, an empty window
or one of 26 windows in which each lane is idle or addressed to a bank, with at most two lanes a
bank, as a 4 x 2 window gives in the design. Each bank pops its landing buffer or stalls.

The crossbar follows the contract. The source is the skid while hold is set and otherwise the
walker's window. Each bank's concentrator grants its requesting lanes in lane order up to the
queue's registered space, the minimum of its free entries and two. Refused lanes are written into
the skid, and the hold bit is set when any lane is refused. The window is taken only while hold is
clear. The queue sends its head while the landing buffer's registered ready is set, and the ready
is set when the buffer has a free entry after the clock edge.

An entry is a bank and a sequence number in the order in which the walker issued it for that bank.
Numbers are kept relative to the oldest entry of the bank that has not left its landing buffer, so
the state carries no running count. The checks are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - How
   * - Ownership
     - Every issued entry that has not left is in exactly one of the window, the skid, the queue
       and the landing buffer, and no other entry is anywhere (invariant)
   * - Data
     - The ownership invariant also finds an entry that is lost, duplicated or renumbered
   * - Order
     - The landing buffer gives up each bank's entries in issue order (assertion at the pop). An
       ESCAPE is issued in a lower lane than its entry, so this covers ESCAPE before its entry.
   * - Unexpected messages
     - A write into a full queue, a push into a full landing buffer and a second write into one
       skid lane in one cycle are assertions
   * - Deadlock
     - From every state, a state in which everything has drained is reachable (liveness), and no
       state has only transitions to itself

Bank model
----------

The bank model has two bins of bank 0, bin within bank 0 with start slot 0 and bin within bank 7
with start slot 7, so that one bin fills a first block of eight entries and the other completes its
first block with one entry. A chunk has two blocks, so the second block of a chunk carries seven
entries and the LINK. A third bin, the partner, is bin within bank 0 of bank 1. Its tail pointer
shares a word of the tail macro with the first model bin. It stands for the other banks at the
block writer and completes a block only while a block of the first model bin is in the writer,
which is where the two can collide.

The landing buffer presents an entry for either bin, the END token or nothing, and holds its head
until the bank takes it. The bank keeps fill, block in chunk, has entries and first block for
each bin, and the macro as eight slots a bin. It models stage 5 and stage 6, the drain slots, the
spill store, the guard of each assembly buffer, the read address register, the registered read
data with slot replacement and the drain word register towards the writer.

Stage 5 writes, spills or holds the landing buffer head as the specification gives (Append and
drain). A word of a bin is unread while a drain of that bin has not loaded the read of the word in
an earlier cycle. The store keeps its entries in the order in which they were spilled, each with
its bin, word and half, and takes a spilled entry only if it has a free entry at the start of the
cycle. The stage 6 register is one masked write of one word. When the head is written and the
store holds the entry of the other half of the same word of the same bin, that entry goes into the
other half of the register and leaves the store. In a cycle in which the head is not written, the
register takes the oldest store entry whose word is no longer unread.

A completing append needs a free drain slot, a word that is not unread and no entry of its bin in
the store. Its drain is created in the same cycle and takes the bank's next buffer in rotation. The
drain may read once its buffer is free, which is the writer's ``buffer_free`` level qualified by
the guard. The guard counts a buffer as taken from the cycle in which a drain takes it until
``buffer_free`` has been seen low and then high. A drain whose buffer is free when it is created
reads word 0 in that cycle. Otherwise it waits with word 0 next. Each cycle the read port serves
the lowest next word among the drains that may read, and a tie goes to the older drain. A bin may
have more than one drain pending. The END flush takes the bins with entries in order and starts a
bin's final drain once a drain slot is free and the store holds no entry of that bin.

With two bins at most four drains are pending, one block drain and one final drain for each bin,
because a bin's next block completes only after the drain of its block before has loaded word 3.
Four of the design's eight slots therefore leave out nothing, and a completing append never finds
every slot taken. The run ``bank_one_slot`` has one drain slot, so that a completing append and
the flush wait for a slot there. The store has two of the design's six entries. Each rule of the
store acts on one entry or asks whether the store holds an entry of a bin, so two entries already
give every case that the rules tell apart: entries of one bin and of both bins, the two halves of
one word, an older and a younger ready entry, and a full store.

The block writer has the bank's assembly buffers with their free levels, the send order of the
bank's buffers, an arbiter between the bank and the partner, and a tail pipeline of four stages.
The arbiter loads the tail read address, the read stage reads the tail word, the modify stage
computes the block's index and the new tail and loads the AXI output registers, and the write
stage writes the word back. The modify stage may be held in any cycle, which stands for L2
backpressure and for an allocation that waits for ``LIST_LIMIT``.

The store multiplies the states by about four, and each run must end within five minutes, so the
runs are cut in three ways. The run ``bank`` and the two liveness runs have two assembly buffers
instead of three. The rotation, the guard and a drain that waits for its buffer follow the same
rules with two buffers, and a drain waits more often, which is what makes entries spill. The run
``bank_three_buffers`` keeps the design's three buffers with one spill entry and leaves out the
partner. With two spill entries it took 695 s, before the store was kept in arrival order. The
run with the partner, ``bank_partner``, keeps three buffers and two spill entries but has only
model bin 0, the bin whose tail word the partner shares. With both model bins, two buffers and
one spill entry it took 367 s. The partner meets the bank only at the block writer, which the
store does not change, and model bin 1 has a tail word of its own.

An entry is a sequence number in its bin, kept relative to the oldest entry of the bin that has not
been written to L2, together with the slot that it was appended to. A macro slot holds an entry,
or a stale mark where no entry that a drain may still read is stored. A drain that passes a slot on
unreplaced consumes it, and the slot becomes stale. A slot that the drain replaces by PAD or END is
left alone, since it may still hold an entry of an older drain of the bin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - How
   * - Data, overwrite
     - Stage 6 writes only a stale slot, so no write overwrites an entry that a drain has not read
       (assertion). The write is checked ahead of the read of the same cycle, so a write over a
       word that is being read counts as an overwrite.
   * - Entry in its slot
     - Every entry in the macro, the stage 6 register and the store carries the slot that it was
       appended to (invariant), and a drain never reads a stale slot where its block has an entry
       (assertion). Every entry that a drain reads was therefore appended to that slot.
   * - Spilled entries
     - Each entry of a bin's partial block is held exactly once, in the macro, the stage 6
       register or the store (invariant), so no spilled entry is lost or written twice
   * - Store order
     - The store holds its entries from entry 0 up with no gap, and two entries of one bin in the
       order of their slots (invariant). The first ready entry is therefore the oldest.
   * - Store at the end of a frame
     - The model's flushed condition leaves the store out. The store is empty whenever the bank
       reports flushed (invariant).
   * - Data and order of a block
     - When the modify stage sends a block, its slots are PAD below the start slot of a first
       block, then the bin's next entries in order, then END to the end of a final block or the
       LINK in slot 7 of a block 31 with seven entries. A stale mark anywhere is an error. A full
       block has eight entries and a LINK block seven. Because the entries of a bin are numbered
       across its blocks, this also checks that a bin's blocks leave in the order of their drains.
   * - All entries written
     - At the end of a frame every appended entry has been sent
   * - Buffer ownership
     - A ghost owner per buffer (none, bank, writer). A drain takes only a buffer owned by none,
       drain words go only into a buffer that the bank owns, in word order, and only a buffer that
       the writer owns is sent and freed. A drain reads only after it has taken its buffer.
   * - Macro ports
     - No read and write of one bank macro word or one tail word in one cycle (assertions)
   * - Tail pointers
     - Each block's index, taken from the tail word after forwarding, is the bin's block in chunk
       as the bank counts it. After a LINK block the tail names block 0 of the next chunk. The
       first-block flag of the drain agrees with the writer's started bit.
   * - Deadlock
     - No state has only transitions to itself. With the partner left out, the end of the frame
       and an empty store are reachable from every state (liveness), with four drain slots and
       with one.

The cover statements show that every case of the store rules occurs. The table gives their hit
counts in ``bank``.

.. list-table:: Covers of the append and drain rules in ``bank``
   :header-rows: 1
   :widths: 70 30

   * - Cover
     - Hits
   * - An entry is spilled
     - 186,264
   * - A spilled entry is written with the head
     - 43,360
   * - A spilled entry is written alone
     - 885,209
   * - A younger spilled entry is ready as well
     - 284,295
   * - The store holds entries of both bins
     - 6,932
   * - The head is held because the store is full
     - 20,864
   * - A completing append waits for the store
     - 26,897
   * - The flush waits for the store
     - 27,904
   * - A new drain waits for its buffer
     - 255,987
   * - An entry of a bin waits behind a drain of that bin that waits for its buffer
     - 203,350
   * - Two drains of one bin are pending
     - 29,553
   * - All four drain slots are taken
     - 2,464
   * - The guard holds a buffer that the writer still shows free
     - 9,000
   * - A waiting drain takes its buffer
     - 360,829

In ``bank_one_slot`` the cover of a completing append that waits for the drain slot is hit 10,300
times and that of the flush 71,397 times.

Decisions in the models
-----------------------

The contract leaves the following open. The models decide them as listed, and the RTL should do
the same or state where it differs.

* A read is issued in the cycle in which its address is on the macro pins. The scheduler loads the
  read address register in the cycle before. Stage 5 compares the word of the head with the next
  word that each drain of the bin has yet to load, and the store does the same for each of its
  entries. A drain that waits for its buffer has word 0 next, so every entry of its bin is spilled
  or held until the drain has loaded word 0.
* The store writes its oldest ready entry. The model keeps the entries packed in arrival order, so
  the oldest is the first ready one. A spilled head needs a free entry at the start of the cycle,
  so an entry that the store writes to the macro in that cycle is free again in the next cycle.
* The store writes one entry a cycle, even when both halves of one word wait in it. Only a write
  of the head takes a second half with it. The merge selects the entry by bin, word and half and
  does not test whether its word is unread, since the head's word is not.
* A drain slot is free from the cycle after the one in which the address of its word 3 is loaded.
  The slots are kept in the order in which their drains started, which decides ties of the read
  order.
* The writer's ``buffer_free`` level comes from a register that is loaded with "the buffer is empty
  after this edge". A buffer is busy from its first drain word until its block is loaded into the
  AXI output registers. A run with this level one cycle later also passed, so the level has a cycle
  of margin.
* The guard of a buffer is set in the cycle in which a drain takes the buffer. A low level is
  recorded at the edge after a cycle in which ``buffer_free`` is low. The guard is released in the
  first cycle after that in which the level is high. A waiting drain takes its buffer in that cycle
  and loads its word 0 in the same cycle when the read port serves it. The older of two drains that
  wait for one buffer takes it first.
* A new drain whose buffer is free loads word 0 in its own cycle ahead of the read order, even
  when another drain could read.
* The END flush starts in the cycle after the END token leaves the landing buffer and starts one
  final drain a cycle, in bin order, whenever a drain slot is free and the store holds no entry of
  the bin. It waits at such a bin rather than going on to the next. It does not wait for a buffer.
  It issues the reads of a bin with fill 0 although they could be skipped.
* The bank's flushed condition in the model does not test the store. Every final drain waits until
  its bin has left the store, so the store is empty once the drains are, and the test that the
  specification gives is redundant but harmless.
* Frame clear clears the guards. At the end of a frame the guard of the last buffer is still set,
  because the bank sees the level of the writer one cycle after the writer frees it. The RTL must
  clear the guards at frame clear or keep the bank clocked until they are released.
* The tail write writes the whole word, the word as read with one pointer replaced. The modify
  stage takes the tail word from the write stage when that stage writes the same word, else from
  the write of the cycle before when that was the same word, else from the read data. The read is
  not issued while the write stage writes the same word. With these two bypasses the writer
  sends one block a cycle with no stall.
* The arbiter gives the partner priority over the bank, the worst case of the round robin over
  eight banks.
* Tail values of an earlier frame are treated as stale, because the started bits qualify them.

Findings
--------

The R1 rule of the contract is sufficient with a skid of one window. The window is taken only
while hold is clear, and the skid is granted alone while hold is set. Without the rule a refused
lane of the new window collides with a lane that the skid refuses again (Counterexamples).

Every rule of the bank's append and drain, with the spill store, held in the checked
configurations. An entry is spilled behind a drain of its bin that has not loaded the entry's word,
in the model mostly a block drain that waits for its buffer while the writer still holds the bank's
earlier blocks. Without the stall or spill the bin's next entry is written over an entry that the
waiting drain has not read (Counterexamples).

A spilled entry is written only in a cycle in which the head is not written, so a run of writes of
the head can keep it in the store for several cycles. In ``bank_completion_waits`` the second of
two spilled entries waits through five writes of its own bin. The completion rule bounds the wait,
because the append that completes the bin's block is held and the store is written in that cycle.
Each wait of the store is needed. Without the completion rule a new drain reads a slot whose
entry is still in the store. Without the readiness test, or with a flush that ignores the store, a
spilled entry is written in the cycle in which a drain reads its word (Counterexamples).

The merge must select the other half by bin and word. Selecting it by half alone writes a spilled
entry of the other bin into the head's word, and the entry is lost. A readiness test of its own is
not needed, as the specification states, and the model's merge has none.

Which ready entry the store writes first affects latency only. An earlier version of the model
wrote the lowest-numbered ready entry and passed every check. The model now writes the oldest, as
the specification states.

The store is empty whenever the bank reports flushed, although the model's flushed condition does
not test it.

The guard is needed. When two drains of a bank start on one buffer within the three cycles that a
drain word takes to reach the writer, the writer still shows the buffer free, and without the guard
the second drain takes the buffer that the first fills (Counterexamples).

The tie rule of the read order is a matter of rate only. A run of the model before the spill store
with ties to the younger drain passed every data check. It was not repeated with the store.

The tail read-modify-write needs both bypasses of the whole word. Forwarding only the pointer of
the reading block loses a pointer of the other bin of the word. Reading the word in the cycle in
which the write stage writes it breaks the macro rule and returns the old pointer.

One point for the interface document is open. The contract gives a final block the new tail
index + 1. For a partial final block at block 31 that names block 0 of the following chunk, which
was never allocated to the bin, and the TAIL window reads it after the frame.

Counterexamples
---------------

**Window taken while hold is set.** ``crossbar_r1``, error ``skid lane written twice``. Window A
sends lanes 0 and 1 to bank 0 and lane 2 to bank 1 and is granted, which fills bank 0's queue.
Window B sends lanes 0 and 1 to bank 0, both are refused into the skid and hold is set. Window C,
with lane 1 to bank 0, is presented in the next cycle. If the crossbar takes it, bank 0 has one
free entry, so skid lane 0 is granted, skid lane 1 is refused again and C's lane 1 is refused as
well, and two entries need skid lane 1. The contract's rule prevents it, since C waits while hold
is set.

**Only the reading block's pointer forwarded.** ``bank_pointer_forwarding``, error ``block written
at the wrong index``. The first block of model bin 0 is in the write stage with its new tail when
the partner's first block enters the modify stage. The partner forwards only its own pointer,
takes bin 0's pointer from the read data, which predates the write, and writes that back. The next
block of bin 0 reads the old tail. The rule that prevents it is to forward the whole word, as
listed under Decisions, or to write the tail with the bit mask of its pointer.

**Tail word read while it is written.** ``bank_tail_read``, error ``read and write of one tail word
in one cycle``. Model bin 1 completes its first block with one entry and receives one more entry
before END. The writer's modify stage holds the first block because L2 is not ready until the
final block is complete. When the hold ends, the first block's tail write and the final block's
tail read fall in the same cycle. The rule that prevents it is to suppress that read and forward
the write of the cycle before.

**Unread word written at once.** ``bank_append_stall``, error ``append overwrites an entry that its
drain has not read``. The writer sends model bin 0's first block from buffer 0 while model bin 1
completes a block whose drain takes buffer 1. In the next cycle bin 0 completes its LINK block of
seven entries, and its drain waits for buffer 0. The bin's next entry, for slot 0, is written at
once instead of being spilled, one cycle before the drain loads word 0, and it overwrites the first
entry of the LINK block. The rule that prevents it is the spill or stall of an entry whose word is
unread.

**Buffer guard removed.** ``bank_buffer_guard``, error ``drain claims a buffer that is not free``.
Model bin 0 receives one entry, then model bin 1 completes its first block with one entry, and its
drain takes buffer 0. The END token follows at once. The flush starts the final drain of bin 0 on
buffer 1 and, in the next cycle, the final drain of bin 1 on buffer 0, three cycles after the first
drain. The first drain's word 0 reaches the writer at the end of that
cycle, so the writer still shows buffer 0 free, and the final drain takes a buffer that the bank
is filling. The rule that prevents it is the guard, which holds the buffer until its level has
been low and high again.

**Completion ignores the store.** ``bank_completion_waits``, error ``drain reads a slot before its
entry is written``. Model bin 0 completes a block whose drain waits for its buffer, and the bin's
entries for slots 0 and 1 are spilled. Once the drain has loaded word 0, the entry for slot 2
is held because the store is full, and the store writes the entry for slot 0 in that cycle. The
entries for slots 2 to 5 are then written in four consecutive cycles, so the entry for slot 1
never gets the write port. The entry for slot 6 completes the bin's LINK block in the next cycle,
and the new drain reads word 0 while slot 1 is still in the store. The rule that prevents it holds a completing
append while the store holds an entry of its bin.

**Spilled entry written while its word is unread.** ``bank_spill_waits``, error ``read and write
of one macro word in one cycle``. Model bin 1 completes a block whose drain waits for buffer 0, and
the bin's next entry, for slot 0, is spilled. In the next cycle the drain takes its buffer and
loads word 0, and the store, which does not wait for the read, writes the entry in the cycle in
which word 0 is read. The rule that prevents it writes a spilled entry only after its word has
been read.

**Flush ignores the store.** ``bank_flush_waits``, error ``read and write of one macro word in one
cycle``. Model bin 0 completes its second full block while the writer is held, the drain waits for
buffer 0, and the bin's next entry, for slot 0, is spilled. The END token follows. The drain then
loads word 0, and in the next cycle the store writes the spilled entry while the flush, which does
not wait for the store, starts the bin's final drain on buffer 1. That drain loads word 0 at once,
so its read falls in the cycle of the store's write. With the rule the flush waits one cycle and
the final drain reads the written word.

**Merge by half alone.** ``bank_merge_match``, error ``spilled entry lost or written twice``. Model
bin 1 completes a block whose drain waits for buffer 0, and its entry for slot 0 (word 0, half 0)
is spilled. Model bin 0 then writes its entry for slot 1 (word 0, half 1), and the merge, which
looks only at the half, writes bin 1's entry into half 0 of bin 0's word 0. Bin 1's entry leaves
the store without reaching its own slot. The rule that prevents it merges only the other half of
the same bin and word.

Cases for the testbench
-----------------------

**Skid and hold under backpressure.** Hold ``l2_awready`` and ``l2_wready`` low and present a
stream of primitives on the bins of bank 0 (x mod 4 = 0, y even), followed without a gap by
primitives with a scattered layer mask whose boxes are 8 bins wide and 2 bins tall at x = 0, y = 0.
Each of their two windows places an ESCAPE and an entry for bank 0 in lanes 0 and 1, so the walker
holds the second window while the first waits in the skid. Release L2 after ``desc_ready`` has been
low for 50 cycles. Every list must match the reference model, with each ESCAPE directly before its
entry or before the LINK that precedes its entry.

**Two pointers of one tail word back to back.** With L2 ready in every cycle, present 24 primitives
whose view 0 box covers bins (0, 0) and (1, 0) (pixels x 0 to 255, y 0 to 127) with a contiguous
mask, the last with ``desc_last``. Bins 0 and 1 lie in banks 0 and 1, share tail word 0 and
complete their blocks in the same cycles, so the writer handles them in adjacent cycles. Each bin
must have blocks at indices 32c to 32c + 2 of its own chunk c, a final block of END at 32c + 3, a
head of 32c and a TAIL of 32c + 4.

**One tail word two cycles apart.** Hold ``l2_awready`` and ``l2_wready`` low from the start of a
frame. Present two primitives whose view 0 box covers only bin (12, 2) (pixels x 1536 to 1663,
y 256 to 383), whose start slot is 7, the second with ``desc_last``. Raise the readies 30 cycles
after the second is accepted. The first block must hold PAD in slots 0 to 6 and the first entry in
slot 7 at index 32c, and the final block the second entry in slot 0 and END in slots 1 to 7 at
32c + 1. The head must read 32c and the TAIL 32c + 2. A variant raises the readies in each of the
ten cycles around the completion of the final block.

**Drain waiting for its buffer.** Hold ``l2_awready`` and ``l2_wready`` low from the start of a
frame. Present 40 primitives whose view 0 box covers only bin (0, 0) (pixels x 0 to 127, y 0 to
127) with a contiguous mask, the last with ``desc_last``, and raise the readies 300 cycles after
START. The first block waits in the AXI output registers and the next two in bank 0's assembly
buffers, so the drain of the fourth block waits for its buffer. The bin's 33rd to 38th entries go
into the spill store, and the 39th waits for a free spill entry. The 40th completes the fifth block
only once the store holds no entry of the bin. The bin must have its five full blocks at 32 to 36, a final block of END at 37, a head of
32 and a TAIL of 38. If the block writer frees a buffer earlier than the model, the case needs
eight more primitives for each block that the writer can hold.

**Final drain behind a waiting drain of its bin.** As the case above, with 32 primitives. The last
entry completes the fourth block, whose drain waits for its buffer, and the END flush starts the
bin's final drain while that drain still waits, so two drains of one bin are pending. The bin must
have blocks 32 to 35, a final block of END at 36, a head of 32 and a TAIL of 37.

**Flush behind a spilled entry.** As the case above, with 33 primitives. The 33rd entry is spilled
behind the waiting drain of the fourth block, and the flush must not start the bin's final drain
until the store has written it. The bin must have blocks 32 to 35, a final block with the 33rd
entry in slot 0 and END in slots 1 to 7 at 36, a head of 32 and a TAIL of 37.

**Two bins in one word of the store.** Hold the L2 readies low until bank 0's buffers are taken,
so that a block drain of bin (12, 2) (pixels x 1536 to 1663, y 256 to 383, start slot 7) waits for
its buffer and the bin's next entry, for slot 0, is spilled. Then present an entry for slot 1 of
bin (0, 0), whose word 0 is not unread. The merged write must leave bin (12, 2)'s entry in the
store, and both lists must match the reference model.

**Spilled entries behind a run of writes.** With a block drain of bin (0, 0) waiting for its buffer,
present two entries of the bin, so that slots 0 and 1 are spilled, then the rest of the block
without a gap once the drain reads. The store gets the write port only in the cycle in which the
third entry is held, and the completing append must wait until the store has written slot 1. The
block must hold the bin's eight entries in order.

**Four drains of one bank.** With L2 ready in every cycle, present rounds of primitives whose view
0 boxes each cover one bin with a contiguous mask, the last primitive with ``desc_last``. Every
round holds bins (0, 0), (4, 12), (8, 8) and (12, 4) in that order (pixels x 0, 512, 1024 and 1536,
y 0, 1536, 1024 and 512, each box 128 pixels square). Rounds 3 to 8 add bin (4, 0) (pixels x 512 to
639, y 0 to 127) at their end, 38 primitives in all. The five bins lie in bank 0. The first four
start at slot 0 and bin (4, 0) at slot 2, so in round 8 the five bins complete their first blocks
in five consecutive cycles. The drains of the third and fourth bin start while the writer still
shows their buffers free from the first two, and wait behind the guard. Five drains of the bank
are then pending at once. The END flush starts five final drains.
The bins take chunks 1 to 5 in the order given. Bins (0, 0), (4, 12), (8, 8) and (12, 4) must hold
their eight entries at 32c and a final block of END at 32c + 1, with a head of 32c and a TAIL of
32c + 2. Bin (4, 0) must hold PAD in slots 0 and 1 and its six entries in slots 2 to 7 at 160, a
final block of END at 161, a head of 160 and a TAIL of 162. ENTRY_COUNT must read 38 and
CHUNKS_USED 5.

Left out
--------

The crossbar model leaves out the lanes and banks beyond 3 and 2, queue depths other than 2,
registers added on the bank link, the entry coder and the bin walker's traversal, the contents of
entries other than their bank and order, the clock gates and resets.

The bank model leaves out bins beyond two, chunks longer than two blocks, chunk numbers (a tail
pointer is its bin and block in chunk, since the allocator only counts up), the head macro and the
head table, the AXI channels and write responses, the allocator and ``LIST_LIMIT`` other than as a
hold of the modify stage, the other six banks other than as the partner, the landing buffer's
depth, the clock gates (with the busy term of the store) and the resets (with the core reset that
clears the store). It has at most two of the six spill entries. A configuration with three bins
was too large to finish in five minutes. With two bins and four drain slots a completing append
never waits for a slot and the flush never waits either, so that wait is checked only in
``bank_one_slot``.

Each run is cut further to end within five minutes on three threads. Every rule of the bank is
checked with both model bins in ``bank``, and the cuts leave out the following.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Cut
     - Left out
   * - ``bank``
     - two buffers, partner left out
     - The rotation over three buffers, and the partner's blocks in the writer
   * - ``bank_three_buffers``
     - one spill entry, partner left out
     - With three buffers, a second spilled entry: a full store of two, entries of both bins in
       the store at once, and an older and a younger ready entry. The partner.
   * - ``bank_partner``
     - one model bin
     - Model bin 1, so the two bins' entries in one store, drains of two bins on the read port,
       and a second drain on a buffer that the guard holds. In the writer, the blocks of a bin
       with a tail word of its own between the partner's blocks and those of model bin 0.
   * - ``bank_liveness``
     - as ``bank``
     - Liveness with three buffers and with the partner
   * - ``bank_one_slot``
     - as ``bank_liveness``, one drain slot
     - The slot waits with two or three slots, and with three buffers or the partner
