Runs
====

Each row is one run of the flow. Timing is setup at SS with the scan flip-flops swapped in, ideal
clocks, 30 ps of setup uncertainty and 5% derate (10% on the macros), with placement parasitics.
Hold, global-route overflow and DRC are not measured before the clock tree and routing, so they
are not given.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 10 10 8 10 8 16

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Size
   * - P1
     - cfb43ba, depth 8
     - detailed placement
     - -132.7
     - -2174
     - not run
     - not run
     - not run
     - 10,425 um2 synthesized
   * - P2
     - d6ee761, depth 4
     - detailed placement
     - +1.1
     - 0
     - not run
     - not run
     - not run
     - 9,652 um2 synthesized
   * - P3
     - 8309d2f, depth 4
     - global placement (CI)
     - -18.5
     - -31.1
     - not run
     - not run
     - not run
     - 9,693 um2 synthesized
   * - P4
     - 8309d2f with the flow of 5004731
     - clock tree, stopped in hold repair
     - -68.0 before repair
     - not read
     - -149.8 before repair
     - not run
     - not run
     - 70,156 cells synthesized
   * - P5
     - 78b151b
     - global route, stopped in detailed route
     - +5.7 after the tree
     - 0
     - +14.3 after the tree
     - 0
     - not run
     - 69,873 cells synthesized, 76,063 after global route
   * - P6
     - 02693ed, flow of 6baf6f1
     - GDS
     - -2.1 at SS, extracted
     - see text
     - -12.1 at SS, -1.9 at FF, extracted
     - 0
     - 0 after detailed route
     - 69,873 cells synthesized
   * - P7
     - 5004731 RTL, flow of 02693ed to route, 2f12038 after
     - GDS and the full sign-off run
     - -2.1 at SS
     - -4.6
     - -9.8 at SS, -3.1 at TT, -0.2 at FF
     - 0
     - 0 (router and deck)
     - 72,174 cells placed, 11,273 um2
   * - P8
     - 25379f4 to detailed route, ae1f16b from the ECO stage on
     - GDS and the full sign-off run
     - +3.9 at SS in sign-off (-3.9 after detailed route, before the ECO)
     - 0
     - +15.4 at SS, +10.7 at TT, +4.0 at FF in sign-off
     - 0
     - 0 (router and deck)
     - 74,942 cells placed (55.8%), 81,935 routed (59.3%)
   * - P9
     - 00e5811, every stage
     - GDS and the full sign-off run
     - +3.1 at SS in sign-off (-10.3 after detailed route, before the ECO)
     - 0
     - +8.1 at SS, +7.0 at TT, +5.0 at FF in sign-off
     - 0
     - 0 (router and deck)
     - 75,409 cells placed (55.9%), 82,299 routed (59.3%)
   * - P10
     - P9's database to detailed route, 182a39e from the ECO stage on
     - GDS and the full sign-off run
     - +13.1 at SS in sign-off (-10.3 after detailed route, before the ECO)
     - 0
     - +9.6 at SS, +11.3 at TT, +7.8 at FF in sign-off
     - 0
     - 0 (router and deck)
     - 82,299 cells routed (59.3%)
   * - P11
     - 3f7cac2, every stage
     - GDS, the full sign-off run, release run and views
     - +13.1 at SS in sign-off (-10.3 after detailed route, before the ECO)
     - 0
     - +9.6 at SS, +11.3 at TT, +7.8 at FF in sign-off
     - 0
     - 0 (router and deck)
     - 75,409 cells placed (55.9%), 82,299 routed (59.3%)

P1: placement at queue depth 8
------------------------------

The first placement of the whole design, with the block writer just added. The floorplan script
sized the core to 214.3 x 133.9 um for 75,128 synthesized cells and 2,809 um2 of macros at 46%.
Of 79 failing endpoints, 12 ran from ``desc_valid`` into the 32-bit PRIM_COUNT adder, 60 from
``l2_wready`` into the block writer's buffer selection and release state, and 7 from the core
reset synchronizer through its fanout tree into the landing buffers::

   -132.7 desc_valid -> u_core.prim_count[31]$_SDFF_PP0_/D
    -31.3 l2_wready -> u_writer.u_buffers.output_buffer[1]$_SDFFE_PP0P_/D
     -8.5 u_rst_core.sync$_DFF_P_/QN -> g_bank[6].u_landing.head_data[18]$_DFFE_PP_/D

The ready path passed eight gates after the input buffer, because the readies decided not only
the output registers' load enables but also the arbiter's advance, the next-block register and
the buffer release. Fixes that followed: the frame control counts accepts and appends one cycle
late, and the block writer gained a two-entry prefetch queue whose push depends on flip-flops
only, so that the readies reach only the output registers, the queue's pop and its count. The
reset path met in P2 without a change.

P2: placement at queue depth 4
------------------------------

Run on commit d6ee761 with the flow scripts of commit c600846. It has the counter fix and queue
depth 4, but not yet the block writer's prefetch queue of commit 50d1dba, so the ready paths of
P1 were timed here with the old writer and met by 1.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells
     - 69,936, of which 10 macros
   * - Placed cells, taps left out
     - 66,211
   * - Tap cells
     - 4,871
   * - Scan flip-flops (SDFH)
     - 13,370
   * - Core
     - 209.0 x 129.6 um, 27,091 um2, aspect 1.61
   * - Die
     - 213.4 x 133.9 um
   * - Utilization
     - 46.0% at the floorplan, 49% after placement
   * - Worst setup slack at SS
     - +1.1 ps, ``u_writer.u_master.read_select[5]``
   * - Threshold flavours of placed cells
     - LVT 19,356 (29.2%), RVT 36,311 (54.8%), SLVT 10,534 (15.9%)

The layout picture of this run is ``placed.png``, made by ``scripts/layout_picture.py`` from the
DEF of the placed database.

P3: global placement in CI
--------------------------

A clean clone of commit 8309d2f ran ``bash .ci/run`` in 32 minutes. Its synthesis gave 70,290
cells with the block writer's prefetch queue, the core came out at 209.7 x 129.6 um, and
global placement, before repair and legalization, read -18.5 ps WNS and -31.1 ps TNS. The
floorplan and scan check passed, with 13,422 scan flip-flops in 16 chains, and ``signoff run
--early`` passed placement, constrained, exceptions and sdc. Detailed placement of this commit has
not been run.

P4: the first clock tree
------------------------

The placement of run P3's RTL with the flow's uncommitted edits went through the stock tree
builder, with the macros' clock pins taken off before it and hung on the nearest leaf net after
it, and the constraints read again on the built tree. Before repair the worst setup slack was
-68.0 ps and the worst hold slack -149.8 ps, and the repair found 7,588 hold endpoints. It had
inserted 7,902 hold buffers (4.2% more cell area) when the run was stopped::

   -149.78 u_csr.start_level$_SDFF_PP0_ (ctl_clk, 117.7 ps) -> u_core.start_seen$_SDFF_PP1_/D (clk, 351.7 ps)
    -47.65 desc_data[66] -> u_intake.spare_data[66]$_DFFE_PP_/D
    -40.63 u_core.state[0] (regs tree, 293.9 ps) -> g_bank[4].u_bank.drain_word[0]/SI (bank 4 tree, 375.1 ps)

Three causes were read from the paths. The builder made ``ctl_clk`` a tree of its own, 235 ps
earlier than ``clk``, although the two are timed together. It balanced the gated branches only
coarsely: the branch means at the slow corner ran from 343 to 376 ps. And 6,128 of the 7,571
endpoints within the hold margin were scan inputs, because the chains, stitched by location before
the tree, crossed between gated branches at almost every flop.

The fixes were ``flow/clock_balance.tcl``, which delays every branch and ``ctl_clk`` to the latest
branch mean by chains of buffers, a leaf buffer of its own for each macro, and chains stitched
branch by branch (10 of 13,406 shift paths cross branches). On the same placement the sink spread
at the slow corner fell from 162 to 69 ps and the worst hold slack before repair from -150 to
-55 ps.

P5: the tree and global route of commit 78b151b
-----------------------------------------------

A clean clone ran ``make place-check layout``. Synthesis gave 69,873 cells and the placement check
passed every item (core 209.0 x 129.6 um, 46.01%, 582 ports, 13,422 scan flops in 16 chains). After
balancing, the tree's sinks spread over 65.5 ps at the slow corner with placement parasitics
(1% to 99%: 355.1 to 390.8 ps). The repair on the tree still found 7,036 hold endpoints and
inserted 7,560 hold buffers, and ended at +5.7 ps setup and +14.3 ps hold. Global route had no
overflow (26.4% of the resources used, 748,570 um of wire), found 1,054 setup endpoints on the
routed estimate and repaired them with 50 buffers and 34 resized cells, and added 238 hold buffers.

The hold endpoints were still scan inputs: within a gated branch neighbours in a chain sat on
different leaves, and on-chip variation below the branch point needs about 20 ps that a direct
flop-to-flop shift path lacks. ``flow/scan_reorder.tcl`` now reorders every chain leaf by leaf
after the tree. On this run's tree the shift paths between leaves fell from 7,367 to 900 and the
endpoints within the margin from 7,036 to 3,619, of which 1,081 were below zero and only 30 of
those scan inputs. The run was stopped in detailed route and run P6 followed with the reorder.

P6: the first routed layout
---------------------------

The clean clone of run P5, moved on to commit 02693ed, rebuilt from the clock tree with the
chains reordered leaf by leaf. The tree's repair found 3,618 hold endpoints and inserted 4,144 hold
buffers, against 7,560 in run P5, and ended at +4.9 ps setup and +13.6 ps hold with placement
parasitics. Global route took 16 minutes with no overflow (24.0% of the resources, 690,928 um of
wire); on its estimate it repaired 853 setup endpoints and added 248 hold buffers. Detailed route
took 80 minutes on 8 threads, beside a CI run, and ended with no violation after 7 passes
(11,646, 10,335, 855, 155 and 7 markers after passes 1 to 5); 545,196 um of wire and 912,960
vias, no antenna violation. Wire by layer: M2 116,707, M3 196,973, M4 144,788, M5 40,105, M6
45,722 and M7 899 um.

Extracted by OpenRCX, the routed database read::

   eco start: corner slow setup -2.1 ps, hold -12.1 ps
   eco start: corner fast setup 174.2 ps, hold -1.9 ps

The ECO stage found 7 setup and 359 hold endpoints and changed 337 cells, but its detailed route
of the 676 changed nets did not converge: the first pass left 3,017,538 markers, which means the
router took the unchanged nets for unrouted. The stage now reports the misses and passes the
routed database on unchanged unless ECO_REPAIR is 1; an ECO that keeps the other nets' wiring
is open work.

Sign-off of run P6
~~~~~~~~~~~~~~~~~~

``SIGNOFF_RECORD=1 make signoff`` on run P6's GDS gave 17 passes and failed rtl, routing, power,
ir, drc, lvs, parasitics, slack, electrical and goals (``P6/signoff.txt``). The routing check
read the cause of four of them::

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage had written its database after extraction, so the router's patches were gone:
21,740 minimum-area markers on M2, 17,544 V1 enclosure markers in the GDS, 17 wires missing from
it and 32 nets with partial parasitics. The power and drop runs stopped on an instance named
``scan_out_buffer[2]``, whose bare brackets the parasitics file could not match. All eight own
checks passed (``P6/own_checks.txt``).

P7: the routed database passed on with its patches
--------------------------------------------------

Run P6's databases through detailed route, with the ECO stage of commit 2f12038: it writes the
routed database before extraction and renames the 16 scan output buffers. ``flow/scan_stitch.tcl``
and ``flow/scan_reorder.tcl`` were held at commit 02693ed in that clone so that placement and the
tree were not redone. ``SIGNOFF_RECORD=1 make signoff`` then gave (``P7/signoff.txt``)::

   SIGNOFF FAIL tile_binner (not signed off): 23 passed; failed: rtl, slack, electrical, goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing, DRC (0 violations beyond the 26,249 markers of rules that stock blocks break), LVS,
parasitics, power (98.9 mW at TT) and drop (VDD 1.42%, VSS 1.63%) now pass. The four failures
are listed in signoff/pending with their figures; the run was made before the list was written,
so its verdict reads FAIL rather than OPEN. ``runs/signoff.csv`` is this run's record. ``lock``
was not applicable in the clone, which has no locked copy beside it; ``make bench`` in the
project compares it and passes.

The own checks, run by ``make signoff`` beside the command:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - placed cells and SLVT
     - 72,174 cells, utilization 52.5%, SLVT 16.3%
   * - core skew
     - 62.9 ps at SS, 53.5 at TT, 48.6 at FF, func and shift alike (``ctl_clk`` 10.4, 10.0, 9.7)
   * - grid tracks
     - M6 156 of 2,025 (7.7%), M7 409 of 3,266 (12.5%)
   * - shapes above M7
     - none among 923,654 shapes in 215 cells
   * - scan flush
     - 16 chains pass; the copy with two scan inputs exchanged fails
   * - idle power
     - 2.07 mW idle against 43.83 mW in the workload, 4.71%, with extracted parasitics (run P6)
   * - four-state reset
     - no control output unknown in 279 cycles
   * - entry latency
     - at most 9 cycles over 15,736 entries

Two fixes from this run's failures are committed but have not run: every scan input now reaches
its chain through a buffer (``scan_in[13]`` and ``scan_in[2]`` met their first flop directly,
which is the hold miss and the port-buffer miss), and the stitch names its buffers without
brackets.

The layout picture ``routed.png`` is made by ``scripts/layout_picture.py`` from this run's final
DEF.

Queue depth
-----------

The plan estimated 49,400 synthesized cells at a queue depth of 8. The first syntheses gave
76,461 cells at depth 8 and 69,936 at depth 4, each eighth of a bank queue entry costing about 140
cells a queue. The units came out larger than planned: the crossbar about 11,400 cells against
8,000, since each of its 592 output bits is selected from 16 lanes, the block writer about 17,100
to 22,300 against 12,000, dominated by its 4,096 buffer bits and their 16-way selection, and each
list bank about 2,000. Depth 4, the lowest that the plan allows, brings the placed cells nearest
50,000, so it is the chosen depth. At depth 4 the workload still reaches 994.7 primitives per
1,000 cycles against 999.3 at depth 8.

Bench figures
-------------

From ``signoff run signoff/tile_binner.toml --only lock,design,bench`` on commit 0caed16, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Bar
   * - bench_primitives_per_kcycle (workload)
     - 994.7
     - 990
   * - bench_full_primitives_per_kcycle
     - 802.1
     - 990, open
   * - bench_sweep_raster_primitives_per_kcycle
     - 1000
     - 990
   * - bench_sweep_column_primitives_per_kcycle
     - 1000
     - 990
   * - bench_burst_entries_per_kcycle
     - 1000
     - 990
   * - bench_bank_pair_entries_per_kcycle
     - 1000
     - 990
   * - bench_all_bank_pairs_primitives_per_kcycle
     - 816.3
     - 990, open

Before the list bank had four drain slots (review finding S7) the workload gave 989.8 and the full
run 759.6. ``signoff run signoff/tile_binner.toml --only lock,design,bench,mutants`` on commit 0caed16
passed, with 26 of 30 mutants caught over all modules and 18 of 20 in control logic. The
survivors are listed below with the reason that no port-level run sees them. Each reason comes
from reading the mutated logic and from running the mutant against all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why the ports do not show it
   * - ``u_writer.u_table.window_select`` inverted
     - The inverted register toggles at every writer edge and is right again at the edge where
       the pointer data is loaded
   * - ``u_enables.en_front`` stuck at 1
     - The front clock always runs, which changes only power
   * - ``u_csr.ptr_bin[1]`` inverted
     - The core's copy of the bin is right for the two edges in which a pointer read starts
   * - ``select_first`` in table mode, bank 7
     - No block of bank 7 is granted while the head table is written
   * - ``FRAME_WAIT`` term of the head table's busy
     - Another busy term is true whenever the wait has not ended
   * - ``WINDOW_DATA`` term of the pointer data
     - The data is reloaded from the same held macro output

With three assembly buffers a bank (commit 25379f4 and the bench stages of commit 66a63cb, seed 1,
as run P8's sign-off ran them), against commit 76ee233:

.. list-table::
   :header-rows: 1
   :widths: 50 17 17 16

   * - Figure
     - 76ee233
     - P8
     - Bar
   * - bench_primitives_per_kcycle (workload)
     - 994.7
     - 1000
     - 990
   * - bench_full_primitives_per_kcycle
     - 802.1
     - 881.7
     - 990, open
   * - bench_sweep_raster_primitives_per_kcycle
     - 1000
     - 1000
     - 990
   * - bench_sweep_column_primitives_per_kcycle
     - 1000
     - 1000
     - 990
   * - bench_burst_entries_per_kcycle
     - 1000
     - 1000
     - 990
   * - bench_bank_pair_entries_per_kcycle
     - 1000
     - 1000
     - 990
   * - bench_all_bank_pairs_primitives_per_kcycle
     - 816.3
     - 998.3
     - 990
   * - bench_aligned_bank_pairs_primitives_per_kcycle
     - not run
     - 996.7
     - 990
   * - mutants, all and control
     - 86.7% and 90% (run P7)
     - 93.3% and 90%
     - 85% and 70%
   * - entry latency, most cycles
     - 9 (run P7)
     - 9
     - 9

The survivors in run P8 are the pointer-window select inverted in its hold path, the front clock
gate held open, the head table's wait term of the writer's busy, and the pointer data reloaded
every cycle; the reasons in the table above still apply to each.

Block storage
-------------

Bench runs of ``test=full`` and ``test=burst`` (seed 1, ``period_ns=1``) on the RTL of commit
76ee233 with the number of assembly buffers a bank changed in ``rtl/binner_pkg.sv`` (``BUFFERS``)
and the drain slots in ``rtl/list_bank.sv`` set to one more than the buffers. Only the row with
three buffers and four slots is committed (25379f4). The last row also adds the bank number to
every bin's start slot, in the RTL and the testbench's model, and was not committed because it
changes the list format and leaves ``test=full`` far below 990.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Block writer
     - full (primitives per 1,000 cycles)
     - all bank pairs
     - buffer hold, first word to release (cycles, mean in full)
   * - 2 buffers a bank, 4 drain slots (76ee233)
     - 802.1
     - 816.3
     - 9.4
   * - 3 buffers, 4 slots (25379f4)
     - 881.7
     - 998.3
     - 12.3
   * - 4 buffers, 5 slots
     - 935.2
     - 1,000
     - 14.6
   * - 6 buffers, 7 slots
     - 973.2
     - 1,000
     - 18.9
   * - 3 buffers, 4 slots, start slot with the bank number
     - 899.6
     - 1,000
     - 12.2

A probe bound into the block writer for these runs counted the cycles in which the L2 master had
nothing to send: 653 of 4,363 busy cycles with two buffers a bank and 480 of 4,013 with three.
The banks' stalls with three buffers came mostly from appends to a bin whose drain was still
waiting for a buffer (49 to 122 cycles a bank), and the fourth drain slot was occupied in about
220 cycles a bank, so it is reachable with three buffers.

Stall budget
------------

A probe bound into the design for bench runs only (``tests/stall/stall_probe.sv``, run by
``tests/stall/run.sh``) charges each cycle of ``test=full`` in which the intake refuses an offered
descriptor to its first cause. The cause is traced from the crossbar's hold to the bank whose
lanes are granted last, and from that bank's stalled append, two cycles earlier, to the drain or
buffer it waits on. The rows add up to the refused cycles, or the script fails, which it did once
on a copy of the probe that drops bank 2's cycles. On the RTL of release 1.0 (three buffers and
four drain slots a bank), seed 1, 3,398 steady cycles::

   cause                               bank0  bank1  bank2  bank3  bank4  bank5  bank6  bank7  cycles  steady
   unread word of a waiting drain         21     28     70     40     23     25     23     28     258    7.6%
   unread word, drain reading             13     14     27     17     16     13     12     13     125    3.7%
   no drain slot, drains reading           0      0      3      0      4      4      4      0      15    0.4%
   charged 398 refused 398, of which backlog 0 and hold release 74

Every other cause (read port, clock gate, flush, queue or crossbar, multi-window primitives) took
no cycle. The buffers that the waiting drains needed were held mostly behind other banks' blocks
at the output arbiter (106 cycles), in their last cycle before release (51), in the pointer
pipeline (34 and 22) and by the previous drain into them (33). L2 presented no beat in 413
steady cycles, only 36 of them with a bank stalled, so the port idles when no block is complete,
and the banks stall while it is busy. Seeds 2 and 3 give 895.0 and 884.8 with the same two causes
first. A bank had at most four bins with a waiting drain, and replaying the stalled appends
suggested at most three entries a bank set aside at a time.

Both unread-word causes come from a bin that is appended again while its completed block still
waits to be read, which more buffers only shorten. The list bank now puts such an entry into a
spill store and writes it once its word is read (Tile binner specification, Append and drain),
and the completed blocks wait in the macro behind more drain slots. Bench runs of ``test=full``
at three seeds, with the drain slots and spill entries set in ``rtl/list_bank.sv``. In the first
rows the store writes its lowest-numbered ready entry, in the last ones its oldest:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - List bank
     - seed 1
     - seed 2
     - seed 3
   * - 4 slots, no store (release 1.0)
     - 881.7
     - 895.0
     - 884.8
   * - 4 slots, 4 spill entries, lowest first
     - 963.2
     - 972.3
     - 978.7
   * - 6 slots, 4 entries, lowest first
     - 989.9
     - 993.4
     - 987.3
   * - 8 slots, 4 entries, lowest first
     - 991.2
     - 994.7
     - 987.3
   * - 6 slots, 6 entries, lowest first
     - 994.3
     - 993.4
     - 990.8
   * - 8 slots, 6 entries, lowest first
     - 996.9
     - 993.4
     - 991.2
   * - 8 slots, 8 entries, lowest first
     - 996.9
     - 993.4
     - 992.9
   * - 8 slots, 6 entries, oldest first
     - 996.9
     - 995.1
     - 992.9
   * - 6 slots, 4 entries, oldest first
     - 991.6
     - 993.4
     - 985.5
   * - 6 slots, 6 entries, oldest first (chosen)
     - 993.4
     - 993.4
     - 992.1

With four slots the remaining refusals are on a full set of drain slots (93 of 100 cycles at seed
1). With six slots and six entries, oldest first, 15 to 23 cycles a seed are refused, most of them
the cycle in which the crossbar's registered hold is released, and the rest on completing appends
that wait for their own bin's spilled entries. Eight slots cost about 400 cells a bank more than
six for 0 to 3.5 primitives per 1,000 cycles. With the chosen sizes, seed 1 spilled 460 entries
over the eight banks, and the longest stay in a store was 295 cycles, nearly all of it waiting for
a free write cycle after the word had been read. Giving them the port ahead of the head (eight
slots, six entries) lowered seed 1 to 971.9, and doing so only after an entry had waited 2, 4 or
7 cycles to 974.9, 977.8 and 983.0, so the head keeps the port.

P8: the closure run
-------------------

A clean clone of commit 25379f4 (three assembly buffers a bank, the pointer-read register removed,
the outline fixed, repair at SS, TT and FF with a 10 ps setup margin and 20% slew and load
margins) ran ``make grt``, was moved on to 5c08b6f (bench, documents) for ``make route``, and to
30b9147 for ``SIGNOFF_RECORD=1 make signoff``, which ran the ECO, final and GDS stages and the
sign-off. The commits in between change no input of the stages before the ECO, whose content
stamps therefore stood.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Cells (utilization)
     - Setup at SS (ps)
     - Hold, worst corner (ps)
     - Time
   * - synthesis
     - 78,602 (51.5% at the floorplan)
     -
     -
     - 5 min
   * - placement
     - 74,942 (55.8%)
     -
     -
     - 20 min
   * - clock tree, before and after repair
     - 81,485 (59.2%), 4,601 hold buffers
     - -35.6, +11.9
     - -63.9, +12.4
     - 14 min
   * - global route, after repair
     - 81,935 (59.3%)
     - +10.0 (estimated)
     - +15.0 (estimated)
     - 23 min
   * - detailed route, extracted
     - 81,935
     - -3.9 (38 endpoints)
     - +5.2 SS, +2.4 TT, +1.5 FF
     - 90 min

Global route had no overflow (M2 51.9%, M3 44.7%, M4 31.7%, M5 14.5%, M6 21.7%, M7 0.6%), and the
detailed router ended with 0 violations after its last pass. Against run P7 the tree before repair
was better in setup (-35.6 ps against -77.8) and needed 4,601 hold buffers against 4,144. The
third assembly buffer cost no timing at placement or after the tree.

Detailed route lost 13.9 ps of setup against the global-route estimate (10 ps of margin), on
queue slots of bank 5 and ``l2_wdata`` bits behind the 24-way buffer selection. The ECO stage's
first version then stopped in its full repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14339/Y' and net
   'net14338' at grid (8265, 85215): found route to 1 pins, expected 19

so the stage now first swaps the cells of the failing setup paths to a faster threshold flavour,
which keeps every pin and wire, and routes nothing when that meets timing (commit 30b9147). From
the stage's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Setup routed / after (ps)
     - Hold routed / after (ps)
     - Change
   * - SS
     - -3.9 / +3.9
     - +5.2 / +5.2
     - 25 cells swapped from RVT to LVT, no net rerouted
   * - TT
     - +85.6 / +91.4
     - +2.4 / +2.4
     -
   * - FF
     - +129.1 / +132.7
     - +1.5 / +1.5
     -

The full repair path of the stage (buffers, resizing and an incremental route) was shown once on
run P7's database, where it took SS setup from -2.1 to +13.6 ps and hold from -12.1, -4.8 and -1.9
to +18.4, +13.8 and +3.5 ps at SS, TT and FF, with routing, DRC and LVS passing in sign-off and 487
markers left in the detailed router's own report that sign-off did not flag. On run P8's database
that path stops with RSZ-0074, which is open. Two scratch sessions on run P8's routed database,
one with a full ``global_route`` before ``global_route -start_incremental`` and one without
``repair_design``, stopped at the same net in ``repair_timing -setup``, so the net's global route
is incomplete whatever ran before it.

Sign-off of run P8 (``P8/signoff.txt``)::

   SIGNOFF FAIL tile_binner (not signed off): 26 passed; failed: rtl; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels, record

Slack, electrical, routing, DRC, LVS, parasitics, power, IR drop, clocks and the goals other than
the rate at eight entries at random positions pass. The rows of run P7 for slack (setup and hold)
and electrical (slew, port buffers) are closed: every scan input now meets a buffer, no pin is
over the slew limit at any corner, and hold is positive at every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Run P7
     - Run P8
   * - setup WNS func SS / TT / FF (ps)
     - -2.1 / +120.0 / +172.3
     - +3.9 / +87.9 / +129.3
   * - hold WNS func SS / TT / FF (ps)
     - -9.8 / -3.1 / -0.2
     - +15.4 / +10.7 / +4.0
   * - shift setup SS (ps)
     - +6,498
     - +6,495
   * - worst slew SS / TT / FF (ps, limit 320)
     - 341 at SS, 37 pins over
     - 292.5 / 295.7 / 317.9, none over
   * - placed cells, utilization
     - 72,174, 52.5%
     - 81,935, 59.3%
   * - SLVT share
     - 16.3%
     - 17.3%
   * - core skew SS / TT / FF (ps, limit 80)
     - 62.9 / 53.5 / 48.6
     - 78.9 / 60.6 / 50.2
   * - port skew ``clk`` at SS (ps, limit 50)
     - not recorded here
     - 34.2
   * - IR drop VDD / VSS (limit 3%)
     - 1.42% / 1.63%
     - 1.49% / 1.96%
   * - power at TT, workload (mW)
     - 98.9 (60.9 in the macros, 15.9 clock)
     - 106.0 (61.0 in the macros, 19.4 clock)
   * - DRC, LVS, router
     - 0, clean, 0
     - 0 (27,721 markers of rules that stock blocks break, not judged), clean, 0
   * - die area (um2)
     - 28,572.4
     - 28,572.4

Two figures stand close to their bars: core skew at SS is 78.9 ps against 80, between the
free-running ``u_core.ptr_bin[2]`` (415.7 ps) and the earliest drain registers of bank 0
(336.8 ps), and the worst slew at FF is 317.9 ps against 320. Setup at SS (+3.9 ps) and hold at FF
(+4.0 ps) pass with little room.

The check rtl fails on 1,469 of 16,465 registers. Its proof finds no partner for the fourth drain
slot of every list bank (``pending_valid[3]``, ``pending_word[7:6]``), although the synthesized
and the final netlists both hold these registers, and synthesis numbered the drain age matrix
``pending_older`` (an unpacked array of packed vectors in the RTL) differently from the RTL, so
that ``pending_older[0][7]`` has no partner. Every register whose next state reads them differs.
All 342 outputs, the clocks, resets and macro inputs are proved equal, and equiv (synthesized
against final netlist), gatesim and the bench pass.

The cause was then found on the synthesized netlist alone: a copy of the configuration with
``files.odb`` set to ``1_synth.odb`` and ``signoff run --only rtl`` reproduced the 1,469 registers in
430 s. With the matrix declared packed, 1,221 remained, all behind the two arbiters' last grant and
the control slave's read state, which Yosys had recoded as state machines (``last[3]`` to
``last[5]`` and ``read_state[3]``, ``read_state[4]`` had no partner). With both also marked
``fsm_encoding = "none"`` (commit ea339d5) the check passed, 7 of 7 items in 524 s, with 6 of 51,055
compare points resting on random cycles. The bench gives the same figures. The layout is to be
rebuilt from that commit, so the row stays in signoff/pending.

The own checks, run by ``make signoff`` beside the command:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - placed cells and SLVT
     - 81,935 cells, utilization 59.3%, SLVT 17.3%
   * - core skew
     - 78.9 ps at SS, 60.6 at TT, 50.2 at FF, func and shift alike (``ctl_clk`` 6.2 at SS)
   * - grid tracks
     - M6 156 of 2,025 (7.7%), M7 409 of 3,266 (12.5%)
   * - shapes above M7
     - none among 1,083,236 shapes in 225 cells
   * - scan flush
     - 16 chains (15 of 1,050 or 1,051 flops on ``clk``, one of 172 on ``ctl_clk``) pass; the copy
       with two scan inputs exchanged fails
   * - idle power
     - 2.14 mW idle against 51.18 mW in the workload, 4.18%, no clock gate toggling while idle
   * - four-state reset
     - no control output unknown in 279 cycles
   * - entry latency
     - at most 9 cycles over 15,736 entries

``make views`` then built the hand-off views from this run's database in build/views: GDS
(134 MB), LEF (92 kB), Liberty at SS, TT and FF (about 510 kB each, one session a corner), SPEF at
each corner (180 MB each), the netlist (10.9 MB) and the SDC of both modes. They were not yet read
back in the tools that consume them.

The layout picture ``routed.png`` is made by ``scripts/layout_picture.py`` from this run's final
DEF. ``runs/signoff.csv`` is this run's record (``SIGNOFF_RECORD=1``).

P9: the rebuild after the rtl fix
---------------------------------

A clean clone of commit 00e5811 ran ``make signoff``, every stage from that commit. Against run P8
it adds commit ea339d5 (the drain age matrix declared packed, two state registers kept out of FSM
recoding), the comments of the flow scripts brought to the project's style, and the placement
check's outline rule. The stages to GDS took 2 h 51 min at eight threads: synthesis 4 min,
floorplan 3, placement 19, clock tree 13, global route 26, detailed route 83, ECO 15, final report
and GDS 7.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Cells (utilization)
     - Setup at SS (ps)
     - Hold, worst corner (ps)
     - Time
   * - synthesis
     - 79,041 (51.6% at the floorplan)
     -
     -
     - 4 min
   * - placement
     - 75,409 (55.9%)
     -
     -
     - 19 min
   * - clock tree, before and after repair
     - 4,547 hold buffers
     - -64.0, +11.0
     - -43.2, +13.3
     - 13 min
   * - global route, after repair
     - 82,299 (59.3%)
     - +11.2 (estimated)
     - +15.0 (estimated)
     - 26 min
   * - detailed route, extracted
     - 82,299
     - -10.3
     - +10.9 SS, +7.9 TT, +5.1 FF
     - 83 min

Global route had no overflow (M2 52.2%, M3 45.0%, M4 32.4%, M5 14.1%, M6 22.6%, M7 0.3%), and the
detailed router ended with 0 violations. Detailed route lost 21.5 ps of
setup against the global-route estimate, more than the 13.9 ps of run P8, so the 10 ps margin was
short again. The ECO stage swapped 34 cells of the failing paths to a faster flavour and rerouted
nothing (SS setup -10.3 to +3.1 ps in its own extraction).

Sign-off of run P9::

   SIGNOFF FAIL tile_binner (not signed off): 27 passed; failed: faults; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels

The check rtl passes now: 342 of 342 outputs and 16,427 of 16,433 registers' next states proved
equal to the RTL, the other 6 resting on 64 random runs with no difference. The record check
passes against run P8's ``signoff.csv`` (27 of 27 figures within their 2%). Two things failed:

- faults: the fault ``fourstate_queue_reset`` found the four-state check failing without its
  fault, and the own check ``four_state`` failed alike. Icarus 13 stops on the packed drain age
  matrix of commit ea339d5::

     rtl/list_bank.sv:243: error: A reference to a net or variable (`j') is not allowed in a
     constant expression.

  Icarus cannot index the outer dimension of a packed two-dimensional array with a loop variable.
  The check now compiles a run-time copy of the RTL with the matrix declared unpacked, which
  simulates the same (commit 182a39e). It then passes, and fails on lost-reset, closed-gates and
  the fault's patch. The bench had been rerun after ea339d5, the four-state check had not.
- the own check ``core_skew``: 86.2 ps at SS against 80, from ``u_core.list_base[35]`` (306.0 ps)
  to ``u_writer.u_buffers.buffer_data[1659]`` (392.2 ps), and 77.5 at TT and 77.0 at FF. Run P8
  had 78.9 ps at SS, so the tree builder's spread was already at the bar. The ECO stage now
  balances the clock leaves first (``flow/eco_skew.tcl``, commit 5b0f537). Each leaf driver whose
  sinks are all early goes one threshold flavour slower, and each whose sinks are all late one
  faster, as long as it does not become the new extreme. A swap keeps every pin and wire, so the
  clock nets keep their routing.

Everything else passed: setup +3.1/+89.6/+126.2 ps and hold +8.1/+7.0/+5.0 ps at SS/TT/FF (both
modes alike; shift setup +6,444 ps), worst slew 296.7/286.7/295.4 ps, port skew 29.5 ps, IR drop
VDD 1.38% and VSS 1.54%, power 105.8 mW at TT, DRC 0 (26,989 stock-rule markers), LVS and routing
clean, SLVT 15.8%, grid tracks M6 7.7% and M7 12.5%, no shape above M7, and the scan flush.

P10: ECO with clock leaf balance on run P9's database
-----------------------------------------------------

A clean clone of commit 5b0f537, moved on to 182a39e before its ECO stage ended, took run P9's
build folder up to the detailed route (``cp -a``). The content stamps of synthesis, floorplan,
placement, clock tree and routing matched, so make redid only the ECO, final report, GDS and
sign-off; those stages ran from commit 182a39e. The commits in between touch no input of the
earlier stages.

The ECO stage on P9's routed database, from its own extraction::

   eco skew: pass 0, clk sinks from 306.0 to 392.2 ps, skew 86.2 ps, target 74.0 ps
   eco skew: pass 0, 4 leaf drivers slower, 60 faster
   eco skew: pass 1, clk sinks from 318.4 to 387.7 ps, skew 69.4 ps, target 74.0 ps
   eco routed: corner slow setup -10.3 ps, hold 12.6 ps
   eco: 44 cells swapped to a faster threshold
   eco swapped: corner slow setup 13.1 ps, hold 12.6 ps
   eco swapped: corner typical setup 94.8 ps, hold 12.2 ps
   eco swapped: corner fast setup 131.6 ps, hold 7.2 ps
   eco: timing met at every corner after the threshold swap, no net is rerouted

On a scratch copy of the same database the skew check read 72.1 ps at FF and 69.7 at TT.

Sign-off of run P10 (``P10/signoff.txt``)::

   SIGNOFF OPEN tile_binner (not signed off): 28 passed; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels

The only open item is the rate goal at eight entries at random positions (881.7 against 990),
which signoff/pending lists. The faults check passes with the four-state fault caught again, the
rtl check passes as in run P9, and the record check passes against run P8's ``signoff.csv``
(27 of 27 figures within their 2%).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Run P9
     - Run P10
   * - setup WNS func SS / TT / FF (ps)
     - +3.1 / +89.6 / +126.2
     - +13.1 / +94.4 / +129.5
   * - hold WNS func SS / TT / FF (ps)
     - +8.1 / +7.0 / +5.0
     - +9.6 / +11.3 / +7.8
   * - shift setup SS (ps)
     - +6,444
     - +6,444
   * - worst slew SS / TT / FF (ps, limit 320)
     - 296.7 / 286.7 / 295.4
     - 296.7 / 286.7 / 295.4
   * - core skew SS / TT / FF (ps, limit 80)
     - 86.2 / 77.5 / 77.0, failed
     - 69.4 / 69.7 / 72.1
   * - port skew ``clk`` at SS (ps, limit 50)
     - 29.5
     - 29.2
   * - placed cells, utilization, SLVT
     - 82,299, 59.3%, 15.8%
     - 82,299, 59.3%, 15.9%
   * - IR drop VDD / VSS (limit 3%)
     - 1.38% / 1.54%
     - 1.38% / 1.64%
   * - power at TT, workload (mW)
     - 105.8 (60.9 in the macros, 19.2 clock)
     - 106.2 (60.9 in the macros, 19.6 clock)
   * - idle power at TT
     - 1.97 mW against 50.85 mW, 3.87%
     - 1.97 mW against 51.07 mW, 3.86%
   * - DRC, LVS, router
     - 0 (26,989 stock-rule markers), clean, 0
     - 0 (26,989 stock-rule markers), clean, 0
   * - four-state reset
     - failed to compile
     - no control output unknown in 279 cycles
   * - entry latency
     - at most 9 cycles
     - at most 9 cycles over 15,736 entries

The faster leaf drivers moved the clock earlier at the late registers, so setup at SS gained
10 ps over run P9 and hold gained at every corner. The own checks, run by ``make signoff`` beside
the command: placed cells and SLVT, core skew, grid tracks (M6 7.7%, M7 12.5%), shapes above M7
(none among 1,089,533), the scan flush of 16 chains, idle power, four-state reset and entry latency all
pass.

``make views`` built the hand-off views from this run's database and read each back
(``P10/views_read.txt``): GDS 134.4 MB, LEF 92 kB, Liberty about 510 kB at each corner, SPEF
181 MB at each corner, netlist 10.9 MB, both SDCs and the trimmed technology LEF. The LEF macro is
213.354 x 133.920 um with 131 pins on M4 on the west edge, 304 on M4 on the east and 145 on M5 on
the south, 19 VDD and 20 VSS straps on M7 at a 10.88 um pitch, and obstructions on M1 to M7. In an
OpenROAD session a corner the LEF and Liberty model under a wrapper and the netlist with the cell
views read both SDCs with no unmatched object and no error, and the GDS has its top cell and no
layer above M7. A LEF without ``csr_irq`` fails the read-back. Lines of the SS session::

   views read: SS desc_* 130 inputs  setup   406.7 hold  -184.2 ps, outside  563.3 ps of budget 350 ps
   views read: SS l2_*  294 outputs clock to output max   258.3 min   180.1 ps, outside  711.7 ps of budget 550 ps
   views read: SS netlist 82309 instances, 10 fakeregfile_128x64 macros
   views read: SS netlist 0 unmatched-object warnings, 0 errors

``signoff run --release`` on this run's build (``P10/release.txt``)::

   SIGNOFF FAIL tile_binner (not signed off): 27 passed; failed: goals, faults;
   not applicable: lock, frozen, antenna, rebuilt, levels
   error skew_weak_branch: the command fails without the fault: Error: clock_skew.tcl, 28 cannot
   read file .../build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz.
   error floorplan_bank_moved: the command fails without the fault: Error: check_floorplan.tcl,
   463 no files matched glob pattern "flow/../build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_*.lib*"

A release counts the pending goal as failed. The faults check planted all nine faults: seven were
caught (``fourstate_queue_reset``, ``latency_write_stage``, ``gds_m8_strap``, ``grid_wide_m6``,
``idle_gates_open``, ``scan_open_link``, ``slvt_swap``), and two could not run on the clean copy,
because the fault copies lack built files over 1 MB and these two entries do not list the
platform's Liberty files in their ``needs``. That is open.

The layout picture ``routed.png`` is made by ``scripts/layout_picture.py`` from this run's final
DEF. ``runs/signoff.csv`` stays run P8's record, against which this run's record check passed.

P11: the release run from a clean clone of 3f7cac2
----------------------------------------------------

A clean clone of commit 3f7cac2 with an empty build folder, ``make signoff`` at eight threads:
every stage from that commit. The stages to GDS took 3 h 01 min (synthesis 5 min, floorplan 3,
placement 20, clock tree 12, global route 26, detailed route 91, ECO 16, final report and GDS 8);
the sign-off command and the own checks then took 52 min side by side. A release check on run
P10's build ran on four other cores during the first 90 minutes. Every database up to the clock
tree is byte for byte that of run P9, and the global-route log and every ECO line equal run P9's
and P10's, so the flow repeats exactly at eight threads.

The ECO stage on the routed database, from its own extraction::

   eco skew: pass 0, clk sinks from 306.0 to 392.2 ps, skew 86.2 ps, target 74.0 ps
   eco skew: pass 0, 4 leaf drivers slower, 60 faster
   eco skew: pass 1, clk sinks from 318.4 to 387.7 ps, skew 69.4 ps, target 74.0 ps
   eco routed: corner slow setup -10.3 ps, hold 12.6 ps
   eco: 44 cells swapped to a faster threshold
   eco swapped: corner slow setup 13.1 ps, hold 12.6 ps
   eco swapped: corner typical setup 94.8 ps, hold 12.2 ps
   eco swapped: corner fast setup 131.6 ps, hold 7.2 ps
   eco: timing met at every corner after the threshold swap, no net is rerouted

Sign-off of run P11 (``P11/signoff.txt``, with the own checks' lines)::

   SIGNOFF OPEN tile_binner (not signed off): 28 passed; open: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels

The only open item is the rate goal at eight entries at random positions (881.7 against 990),
which signoff/pending lists. The record check passes against run P8's ``signoff.csv`` (27 of 27
figures within their 2%). All eight own checks pass.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run P11
   * - setup WNS func SS / TT / FF (ps)
     - +13.1 / +94.4 / +129.5
   * - setup WNS shift SS / TT / FF (ps)
     - +6,444.4 / +6,590.8 / +6,668.5
   * - hold WNS SS / TT / FF, func and shift alike (ps)
     - +9.6 / +11.3 / +7.8
   * - worst slew SS / TT / FF (ps, limit 320)
     - 296.7 / 286.7 / 295.4, 0 pins over
   * - core skew SS / TT / FF, both modes (ps, limit 80)
     - 69.4 / 69.7 / 72.1
   * - port skew ``clk`` at SS (ps, limit 50)
     - 29.2
   * - cells
     - 79,031 synthesized, 75,409 placed, 82,299 routed
   * - utilization
     - 51.6% at the floorplan, 55.9% placed, 59.3% routed
   * - die
     - 213.354 x 133.920 um, 28,572.4 um2
   * - SLVT share
     - 15.9% of 82,299 cells
   * - IR drop VDD / VSS (limit 3%)
     - 1.38% / 1.64%
   * - power at TT, workload (mW)
     - 106.2 (60.9 in the macros, 19.6 clock)
   * - idle power at TT
     - 1.97 mW against 51.07 mW, 3.86%, no clock gate toggling while idle
   * - grid tracks M6 / M7 (limit 20%)
     - 7.7% / 12.5%
   * - shapes above M7
     - none among 1,089,533
   * - DRC, LVS, router
     - 0 (26,989 stock-rule markers not judged), clean, 0
   * - rtl
     - 342 of 342 outputs and 16,427 of 16,433 registers proved, 6 on random cycles
   * - scan
     - 16 chains flushed (14 of 1,050 and one of 1,051 on ``clk``, 170 on ``ctl_clk``)
   * - four-state reset
     - no control output unknown (280 and 279 cycles in two runs)
   * - entry latency
     - at most 9 cycles over 15,736 entries
   * - bench rates (primitives per 1,000 cycles)
     - workload 1,000; full 881.7; sweeps 1,000 and 1,000; all bank pairs 998.3; aligned bank
       pairs 996.7; burst and bank pair 1,000 entries per 1,000 cycles
   * - mutants, coverage
     - 93.3% of all and 90% in control; 99.8% of lines, 99.5% of branches

Every figure equals run P10's, and the layout picture made from this run's final DEF is the same
file as run P10's (``routed.png``).

``signoff run --release`` on this run's build, beside the sign-off run (``P11/release.txt``)::

   SIGNOFF FAIL tile_binner (not signed off): 28 passed; failed: goals;
   not applicable: lock, frozen, antenna, rebuilt, levels

A release counts the pending goal as failed; nothing else failed. The faults check planted all
nine faults in copies of the project and each check caught its own: ``fourstate_queue_reset``,
``slvt_swap``, ``grid_wide_m6``, ``gds_m8_strap``, ``latency_write_stage``,
``floorplan_bank_moved``, ``scan_open_link``, ``skew_weak_branch`` and ``idle_gates_open``. The
last two of run P10's release could not run before commit 3f7cac2 listed the platform's Liberty
files in their ``needs``; a release run on run P10's build with that file alone changed read the
same nine catches.

``make views`` built the hand-off views from this run's database and read each back
(``P11/views_read.txt``). The LEF, the three Liberty models and the netlist are byte for byte
those of run P10; the GDS and SPEF differ only in their dates (the GDS's library and cell
records, the SPEF's date line). GDS 134.4 MB, LEF 92 kB, Liberty
about 510 kB at each corner, SPEF 181 MB at each corner, netlist 10.9 MB, both SDCs and the
trimmed technology LEF. In an OpenROAD session a corner the LEF and Liberty model under a wrapper
and the netlist with the cell views read both SDCs with no unmatched object and no error; the GDS
has its top cell, its layers M1 to M7 and none above. The min clock-to-output that the read-back
prints is not an earliest time, because the model has one arc an output along the latest path
(``desc_ready`` at SS: min 389.0 ps, max 321.6 ps); the integration notes say so.
