Design review
=============

The plan was reviewed before design work by reading the requirements and the plan alone, and a
second time by working further cases through it. The block writer with three assembly buffers a
bank and its drain protocol were reviewed a third time from the requirements, the specification
and the interface document alone, before the change was built; those findings are T1 to T12. The list bank's spill store, its append and drain
protocol and the six drain slots were reviewed the same way before that change was built; those
findings are U1 to U11. The walker's lanes in bank order with two-lane concentrators, and a clock
gate for each assembly buffer, were reviewed the same way after they were built and traced against
the previous RTL; those findings are V1 to V11. The buffer gates were taken out again after run
P21, so V1 to V6 and V11 concern a design that is not in this release. The stall counter of release 1.3 was reviewed
the same way, from the requirements, the specification and the interface document alone; those findings are W1 to W10. The completion rule of release 1.4, which gives a completing block's spilled entries to its drain, and the eight drain slots and spill entries were reviewed the same way after they were built; those findings are X1 to X7. Each finding below gives the failing case, its
severity, the fix or the reason for none, and the run that covers it. Bench runs are named by
their plusargs (``test=NAME``), and the Murphi models are described in Tile binner protocol
models.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A primitive needs windows W1 and W2 while every queue is full. W1 is refused into the skid
       and hold is set at the end of that cycle, but W2 is already presented. Taking W2 as well
       loses its refused lanes.
     - serious
     - The registered hold bit is the crossbar's ready. A window is taken only while it is clear,
       and while it is set only the skid is granted.
     - Crossbar model, with the broken variant shown to fail. ``test=backpressure``
   * - R2
     - With ``l2_awready`` reaching only a flip-flop, a beat accepted in one cycle is presented
       again in the next, and the rate halves.
     - serious
     - Each ready drives its output register's load enable in the same cycle. ``l2_bvalid`` is
       registered and ``l2_bready`` is high outside reset.
     - Protocol monitor in every run. ``test=backpressure``, ``test=workload``
   * - R3
     - At power-up a closed gate keeps the block writer unclocked through the synchronous reset,
       so ``l2_awvalid`` can stay high with a random address.
     - serious
     - The synchronized reset forces every gate enable to 1. Minimum reset lengths of 4 ``clk``
       and 3 ``ctl_clk`` cycles.
     - ``test=core_reset``, ``test=ctl_reset``, ``test=both_resets`` (minimum lengths from random
       start states). Gate-level runs and the four-state reset check are not run yet.
   * - R4
     - A bin used only in the first frame keeps a stale head, which names a chunk that another
       bin owns in the second frame.
     - serious
     - A started bit for each bin, cleared at START. Empty bins read all ones, and the head table
       holds all ones for them.
     - ``test=frames``
   * - R5
     - A core event one ``clk`` cycle long falls between two ``ctl_clk`` edges and is lost, and a
       START two ``clk`` cycles long acts twice.
     - serious
     - Events cross as pulses of exactly two ``clk`` cycles. START acts on its rising edge in the
       core.
     - ``test=errors`` (events at both ``ctl_clk`` phases), ``test=both_resets``
   * - R6
     - Two bins of one bank complete one cycle apart and the second waits for the read port. A
       sweep of the grid completes all 256 blocks in 32 cycles.
     - serious
     - Drains in flight together with reads interleaved by word (four drain slots since S7), two
       assembly buffers a bank, and a staggered start slot for each bin's first block.
     - Bank model. ``test=burst``, ``test=full``, ``test=sweep``
   * - R7
     - Sixteen outstanding writes carry 16 blocks a round trip, half the port's rate when the
       response comes 30 cycles after the data.
     - serious
     - Up to 64 writes outstanding, covering a response 48 cycles after its data.
     - ``test=workload`` with responses at 48 cycles, ``test=backpressure`` at 64 outstanding
   * - R8
     - A bin's ESCAPE lands in slot 6 of block 31, the LINK in slot 7 and the entry in the next
       chunk, so a reader would apply the mask to the LINK.
     - minor
     - A reader follows a LINK before it applies a pending ESCAPE, stated in the format.
     - ``test=views`` (scattered masks across a LINK)
   * - R9
     - A register added on the queue-to-bank link refills a freed slot only after two cycles.
     - minor
     - The landing buffer holds two entries, and one more for each added register.
     - ``test=burst``
   * - R10
     - A primitive of four windows reaches its bank at cycle 9, so any added stage breaks the
       bound.
     - serious
     - The path stays at six stages. Later windows wait for the walker, which counts as
       contention.
     - Latency bench (``make latency``)
   * - R11
     - If the skid and a new window competed, each bank port would select from 32 sources.
     - minor
     - With R1 they never compete.
     - Cell count by unit at the first synthesis
   * - R12
     - M5 and M7 are vertical and cannot carry the drain links east.
     - minor
     - The links run on M4 in the middle band and on M6 over the macros.
     - Global-route congestion map
   * - S1
     - The block writer's round robin over all sixteen buffers can send block n + 2 of a bin
       ahead of block n + 1 after an L2 stall, since the search wraps to the bank's first buffer
       before its second.
     - serious
     - Round robin over the eight banks only. Each bank's buffers are used and sent in the order
       in which their drains started.
     - ``test=burst`` (two blocks of one bin in both buffers during L2 stalls)
   * - S2
     - With events sent as toggles, a reset of one domain alone after an odd number of events
       makes the copies differ and raises a false event.
     - serious
     - Events cross as two-cycle pulses with no stored copy, so a reset raises no event.
     - ``test=ctl_reset`` and ``test=core_reset`` (a reset after one event)
   * - S3
     - With the start slot (bin within bank) mod 8, a sweep down the columns completes four
       blocks of a bank within seven cycles in each pass, which costs about 7 cycles in 128.
     - serious
     - Start slot (y[3:1] + 2 x[3:2]) mod 8, which spreads completions in both orders.
     - ``test=sweep`` in row and column order
   * - S4
     - A final block at block 31 of its chunk with three entries gets END in slot 7 by one rule
       and a LINK with a new chunk by another, which can stall the frame on a false overflow.
     - serious
     - A LINK and its chunk only once block 31 has seven entries. A partial final block there
       ends with END.
     - ``test=overflow``
   * - S5
     - START while the core is in reset is armed after the reset or lost, and START during a
       frame restarts the lists under it.
     - serious
     - START completes with SLVERR and no effect while the core is in reset, armed or busy, and a
       core reset clears a START not yet taken.
     - ``test=frames``, ``test=core_reset``
   * - S6
     - A zero layer mask has no defined entries, and priority encoders code it as layer 0.
     - minor
     - A zero mask yields no entries. The descriptor is accepted, counted, and its
       ``desc_last`` honoured.
     - ``test=views``
   * - S7
     - With two drains a bank, each started only when the bank's next assembly buffer is free, a
       third block that completes within a few cycles of two others stalls the whole bank. At one
       entry a cycle into random bins the bank loses about 9% of its cycles, and the workload
       reaches 989.8 primitives per 1,000 cycles against 990.
     - serious
     - Four drain slots. A completing append needs only a free slot, and its drain reads once its
       buffer is free, while the unread-word stall protects the bin. The workload rises to 994.7
       at a queue depth of 4 and both sweeps to 1,000.
     - ``test=workload``, ``test=sweep``, bank model
   * - S8
     - At eight entries a primitive at random positions every bank runs at one entry a cycle and
       the L2 port at one block a cycle, so a bank whose two assembly buffers are both held stops.
       Buffers are held about 8.7 cycles from first word to release, and the run reaches 802.1
       primitives per 1,000 cycles against 990. With all banks completing pairs of blocks
       together, the last block of each pair is held about 20 cycles against a 16-cycle period,
       and the run reaches 816.3.
     - serious
     - Three assembly buffers a bank (the four drain slots of S7 were the first attempt). All bank
       pairs rise to 998.3 and eight entries at random positions to 881.7. Four and six buffers a
       bank reach 935.2 and 973.2, and a start slot that adds the bank number 899.6, so the goal of
       990 at random positions is not met. The port must be busy in 99.4% of the cycles while the
       blocks arrive at random, and the storage that this needs is beyond the block's budget
       (Tile binner specification, Sizes and margins, Block storage).
     - ``test=full``, ``test=burst`` and the goals bench_full_primitives_per_kcycle and
       bench_all_bank_pairs_primitives_per_kcycle
   * - S9
     - A HEAD read whose address is accepted at the edge of a START write is answered OKAY with
       all ones, which matches neither order of the two requests.
     - minor
     - START is refused while a pointer read is being decoded, and a pointer read is answered
       SLVERR while a START is pending.
     - ``test=frames`` (a START and a HEAD or TAIL read, the read's address from six ``ctl_clk``
       cycles before the START to two after it). The run fails on the control unit without the fix.
   * - S10
     - Synthesis drops the fourth drain slot of every list bank (its valid bit and word count) as
       never set, so the four slots of S7 work as three. The sign-off comparison of the final
       netlist with the RTL then fails on 285 registers whose next state reads the dropped slot.
     - minor
     - With three assembly buffers a bank (S8) the fourth slot is reachable: in ``test=full`` it
       is occupied in about 220 cycles a bank. The pointer-read select and bin of the control
       slave, which synthesis merged into the read address register, are taken from that register.
       In run P8 the netlists hold the fourth slot, but the check rtl failed on 1,469 registers
       because synthesis numbered the unpacked drain age matrix differently and recoded two state
       registers. The matrix is now packed and those registers are kept out of FSM recoding, and
       the check passes on the synthesized netlist. The layout is to be rebuilt.
     - ``signoff run``, check rtl (runs P7 and P8)
   * - T1
     - The chosen storage misses the rate of 990 at eight entries a primitive at random positions by
       the specification's own figures, and the interface still promised one descriptor a cycle at
       eight entries.
     - serious
     - The interface now states the bound of about 996 set by the LINK slot and the 882 reached at
       random positions, and the goal stays open (S8).
     - ``test=full``, goal bench_full_primitives_per_kcycle
   * - T2
     - The derivation for all banks completing pairs left out the drain time of a pair on one read
       port and the latencies, so three buffers were not shown to carry that case.
     - serious
     - The derivation counts the interleaved drains and the hold of the second block, and gives the
       measured rate. A stage with every bin of both windows at start slot 0 aligns all eight banks.
     - ``test=burst`` (pairs of blocks completing together in all eight banks, 996.7), goal
       bench_aligned_bank_pairs_primitives_per_kcycle
   * - T3
     - A bank behind a closed clock gate could miss the low phase of a buffer's free level and wait
       for ever.
     - serious
     - None needed. The bank counts as busy until the free level of every buffer it has taken has
       been seen low, so its gate stays open. The specification now says so.
     - ``test=views`` (bank 3 idle between drains, four variants)
   * - T4
     - The head table's 32 blocks move bank 0's buffer rotation by two, and nothing said that the
       rotation restarts at START.
     - serious
     - None needed. START resets the writer's rotation, and a bank's first drain of a frame takes
       the turn into whichever buffer it uses. The specification now says so.
     - ``test=frames`` (bin 0 with one, two and three bank-0 drains, each followed by a one-entry
       frame)
   * - T5
     - The head table's start was not ordered after the pointer pipeline's last head write or after
       other banks' final blocks at L2.
     - serious
     - None needed. The head table starts once every bank has flushed, the pointer pipeline is empty
       and every buffer is free. The specification now says so.
     - ``test=overflow`` (a first block of the END flush waiting at LIST_LIMIT 1),
       ``test=backpressure`` (final blocks behind a 60-cycle L2 stall)
   * - T6
     - The tail read-modify-write had no stated hazard handling for back-to-back blocks of one bin
       or of two bins that share a tail word.
     - serious
     - None needed. A block whose tail word is written back in the next cycle waits one cycle, and
       the block behind it takes the new tail by forwarding (bank model); the specification now says
       so.
     - ``test=burst`` (two bins of one tail word completing together), ``test=frames``, bank model
   * - T7
     - Load enables driven only by the readies would deadlock against an AXI slave that waits for
       valid.
     - minor
     - Wording. Each output register loads when it is empty or its beat is taken.
     - ``test=backpressure`` (an L2 slave that raises each ready only after its valid)
   * - T8
     - The pairing of AW and W, the register whose load releases a buffer and the point from which
       outstanding writes count were not stated.
     - note
     - Both registers load together, the buffer is released after that load, and a write counts from
       the load of its address beat.
     - ``test=backpressure`` (W held 40 cycles while AW runs, then the reverse)
   * - T9
     - The cell budget, the middle band and the outline were not updated for the third buffer and
       the core height.
     - minor
     - The specification gives the synthesized cells of the change and the middle band of the fixed
       outline.
     - run P8 synthesis
   * - T10
     - The test plan did not cover the wrap of the rotation, a waiting fourth drain or a stalled
       fifth completion.
     - minor
     - A bench stage holds three blocks of one bin with L2 stalled while a fourth waits and the
       fifth completion stalls the bank.
     - ``test=burst`` (three blocks of one bin held by L2)
   * - T11
     - The state that START clears lies behind clock gates whose enables were not said to include
       START.
     - note
     - None needed. The frame clear opens every gate.
     - ``test=frames`` (bins reused after 4,000 idle cycles)
   * - T12
     - The head table's path through the pointer pipeline was not stated.
     - note
     - The specification now states it, without a tail access or an allocation.
     - ``test=frames`` (existing head-table checks)
   * - U1
     - A spilled entry that may be written waits for as long as writable heads of other bins keep
       the bank's write port, here about 106 cycles behind 100 single-entry primitives, which
       exceeds the 9-cycle bound.
     - serious
     - Not changed. The entry was spilled because a drain of its bin had not read its word, which
       is contention, and the bound holds without contention. Its wait ends at its bin's next
       completing append, which stalls for it, or at the END flush. Giving the store the port
       first lowers ``test=full`` from 993.4 to 971.9, and to 983.0 when it does so only after 7
       cycles. The store now writes its oldest ready entry, and the specification states the wait.
     - ``tests/directed`` stage ``starve``
   * - U2
     - The latency statement claimed that no entry is spilled without contention, although a drain
       is pending for four cycles after every completion, and it did not cover two entries of one
       primitive for one bank in one window.
     - minor
     - Wording. The specification and the interface now list both as waits.
     - ``tests/directed`` stage ``merge``, ``make latency``
   * - U3
     - It was open whether an entry written in the current cycle still counts as held for the
       flush test. If not, the final drain reads word 0 as the store writes it.
     - minor
     - None needed in the design, which reads the store at the start of the cycle. The
       specification now says so for the completion and flush tests.
     - ``tests/directed`` stage ``flush_spill``, bank model
   * - U4
     - The bank's busy condition as written left out drains waiting for a buffer or still reading,
       so its gate could close on them.
     - minor
     - Wording. Busy is now defined once and includes every occupied drain slot.
     - ``tests/directed`` stage ``gate``, ``test=views``
   * - U5
     - The interface still cited 882 primitives per 1,000 cycles.
     - minor
     - The interface cites the new figure.
     - ``test=full``
   * - U6
     - A test-plan row described the fourth drain and the fifth completion of four drain slots, and
       no stage covered the store.
     - minor
     - The row is updated, and the own directed bench holds a stage for each case of this review.
     - ``make directed``
   * - U7
     - The cell budget left out the store and the extra drain slots.
     - minor
     - The specification gives the synthesized cells of the change.
     - synthesis of the change
   * - U8
     - A new drain does not read word 0 in the cycle of the last append when an older drain reads
       its word 0 then, and a completing entry is written one cycle after its drain starts.
     - note
     - Wording, in both places.
     - bank model
   * - U9
     - It was not said whether a completing head may merge with its other half in the store.
     - note
     - Wording. It stalls like any completing head of a bin with spilled entries.
     - ``tests/directed`` stage ``complete_wait``
   * - U10
     - When ENTRY_COUNT counts a spilled entry was not stated, and "written in the entry order"
       reads ambiguously now that entries can reach the memory out of order.
     - note
     - ENTRY_COUNT counts an entry when its bank takes it, and two entries of one bin are placed
       in the list in entry order.
     - ``test=workload``
   * - U11
     - The specification did not say whether the protocol model covers the store.
     - note
     - The bank model now includes the store, its merged write and both store tests (Tile binner
       protocol models).
     - bank model
   * - V1
     - The 24 buffer gates add gated nets inside the writer's branch, which a chain at the branch root does not balance, so the 80 ps core skew is not shown for their flip-flops.
     - serious
     - None in this release. The buffer gates were taken out again, because the tree stage's hold repair did not converge with them (run P21).
     - Run P21
   * - V2
     - The buffer gates sit next to their flip-flops and have a same-cycle enable, against the wording that the gates sit at the root and that every enable is registered a cycle ahead.
     - minor
     - None in this release. The buffer gates were taken out again, because the tree stage's hold repair did not converge with them (run P21).
     - Run P21
   * - V3
     - The enable list did not say that head-table words, which pass through bank 0's buffers, and the buffer's bin and link flag open the gate.
     - minor
     - None in this release. The buffer gates were taken out again, because the tree stage's hold repair did not converge with them (run P21).
     - Run P21
   * - V4
     - It was not said that each field keeps its own load enable behind the buffer-wide gate.
     - note
     - None in this release. The buffer gates were taken out again, because the tree stage's hold repair did not converge with them (run P21).
     - Run P21
   * - V5
     - A release clear in the load cycle would put ``l2_awready`` and ``l2_wready`` on the gates' enables.
     - note
     - None in this release. The buffer gates were taken out again, because the tree stage's hold repair did not converge with them (run P21).
     - Run P21
   * - V6
     - Gating cuts the workload's power and not idle power, so the idle ratio rises.
     - minor
     - None in this release. The buffer gates were taken out again, because the tree stage's hold repair did not converge with them (run P21).
     - Run P21
   * - V7
     - The data-flow sentence gave the 9-cycle bound without the interface's condition of at most one entry for each bank in a window; two differing views of 16 x 2 bins write bank k's last entry 13 cycles after the handshake.
     - minor
     - Wording; the condition is stated. Such a primitive is outside the bound, as the interface says.
     - ``make latency``
   * - V8
     - For a scattered window of view 1, "its view" could be read as view 0 for lanes 0 to 7.
     - note
     - Wording. Both lanes of bank k take the issued view's window.
     - ``test=views`` (scattered masks on either view); port traces
   * - V9
     - Only port 0's 296 bits choose between two lanes; port 1 takes lane 8 + k alone.
     - note
     - Wording of the crossbar's size.
     - synthesis
   * - V10
     - How the LINK and word 3's stale slot 7 combine was not stated.
     - note
     - Wording. The drain writes only the low half of word 3 of a chunk's last block, and the LINK is ORed into slot 7.
     - ``test=burst`` (one bin over several chunks) and the LINK cases of the test plan; port traces
   * - V11
     - 7,208 gated flip-flops do not divide among 24 buffers.
     - note
     - None in this release. The buffer gates were taken out again, because the tree stage's hold repair did not converge with them (run P21).
     - Run P21
   * - W1
     - A START refused with SLVERR while a frame is armed has its BVALID at edge 100, and a read of STALL_CYCLES has its AR handshake at 100. The table said that such a read returns the new frame's count of 0, but the core takes no START, so the read returns the running count.
     - moderate
     - The rows name an accepted START, and a row states that a refused START leaves the count counting.
     - Directed stage start_edge (a START refused while armed), fault stall_kept_by_start
   * - W2
     - The read rule counted stall cycles up to the AR edge, which gives the previous frame's 57 for a read at the BVALID edge of START, while the text and the RTL give 0, because the clear lands at the next clk edge, before the data is loaded.
     - moderate
     - A read returns the count as it stands after the clk edge that follows its AR handshake edge, which takes in a clear by START or a core reset at that edge.
     - Directed stages start_edge and core_reset (reads at the BVALID edge and either side of the reset edge), fault stall_read_early
   * - W3
     - The first counted cycle was given as the first with STATUS.busy set in one document and as a cycle of a frame being set up in the other, with no edge for either, so a read at the first ctl_clk edge after START could return 0 or 1.
     - minor
     - The window is defined by edges: from the cycle after the edge at which the core takes START to the cycle that ends at the last descriptor's handshake edge. The flag is stated as desc_valid high and desc_ready low.
     - Directed stage setup_overflow, fault stall_skips_setup
   * - W4
     - The row for reads after the last descriptor said that no later cycle changes the count, which a later core reset or accepted START does.
     - minor
     - The row ends at the next accepted START or core reset.
     - Directed stages last_descriptor and core_reset, fault stall_after_last
   * - W5
     - The 33 new flip-flops either lengthen a clk scan chain, so a release 1.2 shift pattern reaches scan_out 33 cycles later, or are not scanned; neither document said which, while both claimed every port trace unchanged.
     - moderate
     - The flops join one clk chain, which grows by 33 flip-flops, and the claim of unchanged traces is limited to functional mode.
     - The scan flush on the change order's layout
   * - W6
     - The test plan had no case for the new register, and saturation needs 2^32 - 1 stall cycles, 4.29 s of clk, which no simulation reaches.
     - moderate
     - Two rows in the test plan: reads at random times in every run against the model, and directed stages with a count loaded at 0xFFFF_FFF0 for saturation.
     - Reads in all 12 bench runs; directed stages start_edge, last_descriptor, core_reset, ctl_reset, setup_overflow, idle_drain, saturation, read_wait and read_only_write, each with its fault
   * - W7
     - A read whose AR is taken while an earlier R beat waits for RREADY would load its data later than the rule says.
     - minor
     - The control registers section states that one read is served at a time and no AR handshake is taken while an R beat waits.
     - Directed stage read_wait (R beats held 1 to 13 ctl_clk cycles by RREADY while the count moves, the next address presented beside them), faults stall_read_taken_while_waiting and stall_read_reloaded_while_waiting
   * - W8
     - A read dropped by a control reset was stated for STALL_CYCLES alone, though it holds for the whole control port, and a master whose read is dropped waits forever unless it is reset too.
     - minor
     - The Resets table states it for every transfer and requires the master to be reset with ctl_rst_n.
     - Directed stage ctl_reset (a read whose address was taken before the reset gets no response)
   * - W9
     - What a write to a read-only register returns was not stated, so the claim that only the read data of 0x028 changes could not be checked for BRESP.
     - minor
     - Writes to R registers are ignored and answered OKAY.
     - Directed stage read_only_write (writes to STATUS, CHUNKS_USED, PRIM_COUNT, ENTRY_COUNT and STALL_CYCLES while an overflow holds the frame and after it), faults stall_cleared_by_write and stall_write_refused
   * - W10
     - Rules were stated more than once, and the control reset was said to clear the control registers, whose section holds STALL_CYCLES.
     - wording
     - Each rule is given once, the stall counter section gives the definition and read timing, the outcomes stand only in Requests that meet, and the control reset names the registers it clears.
     - Document text
   * - X1
     - The head of the next block is written into word w in the cycle in which the new drain's read of w is in the read stage, while a marked entry of the previous block for the other half of w is still in the store. A merge that matched by bin and word alone would write the marked entry into the macro, or drop it from the drain.
     - moderate
     - Only unmarked entries are merged with the head, as the RTL does. The text says so and gives the cycle in which both entries are in the store.
     - Directed stage complete_wait, faults complete_ignores_store and drain_ignores_store; lists of every frame of ``tests/rate``
   * - X2
     - The text did not say in which cycle the marks take effect. Marks set one stage later than the completing append would miss a word-0 read selected in the same cycle, leave a stale slot 0 and hold the flush forever.
     - minor
     - The marks are set at the end of the completing append's first stage, the edge at which the new drain's read of word 0 can be selected at the earliest.
     - Directed stage complete_wait; DONE and lists of every frame of ``tests/rate``
   * - X3
     - The sizes, the cell budget and the utilization still described six drain slots and six spill entries, and seven of each also meets 990, so the eighth was not justified.
     - moderate
     - Release 1.4 column of the cell budget from ``make unit-cells``, utilization at the floorplan, and the margin on the worst of the rate checks' 52 frames (4.4 against 2.1 with seven) as the reason for eight.
     - ``make unit-cells``, run P29, run records (Rate over many draws)
   * - X4
     - The change had no release, while the release 1.3 section said that nothing else changes and the interface's rate figures hold only with the new rule.
     - moderate
     - Release 1.4 carries the stall counter in its RTL and lays the block out again; the release 1.3 section is kept as that release's record.
     - ``make signoff`` (run P29)
   * - X5
     - The test-plan row with three blocks of one bin in flight said that the bank stalls only on a full store or a completing append, while a completing append also stalls on its word 3 unread.
     - minor
     - Wording. The row names a completing append that finds no free drain slot or its word 3 unread.
     - Directed stage drain_wrap
   * - X6
     - The spill-store row of the test plan did not cover the new rule, and its check of the order of writes at the bank memory must expect that a marked entry is never written.
     - minor
     - The directed bench's probe checks that no marked entry reaches the write port and that each is taken by its drain at the read of its word.
     - Directed bench with its probe (``make directed``)
   * - X7
     - Several sentences still stated the old rule: the LINK block read only after all its entries are in the macro, the spill store changing only the order of writes, a spilled entry waiting for a free write cycle, and a bin with at most one pending drain, which a final drain beside a non-final one breaks during the END flush.
     - wording
     - Each sentence is corrected, and the single pending drain is stated for the time while the bank appends. The flush starts a final drain only when the store holds no entry of its bin, so the second drain finds no marked entry.
     - Document text
