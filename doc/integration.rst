Integration notes
=================

``tile_binner`` is one flat hard block on ASAP7 with the metal stack cut to M1 to M7. It takes
primitive descriptors from the geometry engine on ``clk``, writes per-bin lists to L2 through an
AXI4 write master on ``clk``, and is controlled through an AXI4-Lite slave on ``ctl_clk``. The ports
and registers are specified in the interface document (Tile binner interface). Every figure below
names the run that gave it. Run P27 is the run of release 1.3, which also rebuilt release 1.2,
run P24 that of release 1.2, run P17 that of release 1.1, and run P11 that of release 1.0.

Hand-off views
--------------

``make eco-views`` writes release 1.3's views from the change order's final database, and ``make
views`` release 1.2's from its own. ``flow/views_read.sh`` reads them back as the integrating
level does and fails on any problem. The tables of pins, of the model against the netlist and of
port timing below are printed by ``scripts/integration_tables.py`` from that output as kept in the
run record (runs/P27/views_read.txt).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``tile_binner.gds``
     - Layout, top cell ``tile_binner``, shapes on M1 to M7 only
   * - ``tile_binner.lef``
     - Abstract with pins, M7 supply pins and obstructions on M1 to M7
   * - ``tile_binner_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of each corner, one session a corner
   * - ``tile_binner_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics extracted from the final layout
   * - ``tile_binner.v``
     - Final netlist with scan
   * - ``tile_binner_func.sdc``, ``tile_binner_shift.sdc``
     - Constraints of the functional and the scan shift mode

Outline and pins
----------------

The die is 213.354 um x 133.920 um, and the LEF macro has exactly this size. Data flows from west
to east. The signal pins sit on three edges, and the north edge has none.

.. list-table:: Signal pins (run P27, LEF)
   :header-rows: 1
   :widths: 14 12 10 24 40

   * - Edge
     - Layer
     - Pins
     - Range along the edge
     - Ports
   * - West
     - M4
     - 131
     - y = 60.972 to 73.452 um
     - ``desc_*``
   * - East
     - M4
     - 304
     - y = 48.396 to 77.484 um
     - ``l2_*``
   * - South
     - M5
     - 145
     - x = 3.180 to 107.628 um
     - ``csr_*``, ``scan_*``, ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``

The pin placer may use M4 and M6 on the west and east edges, and run P27 has every one of those
pins on M4. The pins and the supply straps are those of releases 1.0 to 1.2, and release 1.3's
LEF is release 1.2's byte for byte.

Power
-----

The supply pins are the M7 straps of the block's grid. They are vertical, 0.544 um wide, and run
from y = 2.151 um to 131.769 um. The grid below them uses M1 and M2 rails and M5 and M6 straps.

.. list-table:: Supply pins (run P27, LEF)
   :header-rows: 1
   :widths: 14 12 14 20 40

   * - Net
     - Layer
     - Straps
     - Pitch
     - First strap centre
   * - VDD
     - M7
     - 19
     - 10.880 um
     - x = 4.816 um
   * - VSS
     - M7
     - 20
     - 10.880 um
     - x = 4.176 um

The chip's grid must contact every VDD and VSS strap from above, along its whole length, because
the block has no other supply connection. The stack ends at M7, so the chip's grid reaches the
block through the cut above M7 at the chip level, and no chip wiring can pass over the block. The
LEF obstructs M1 to M7 over the whole outline.

The static IR drop inside the block, measured from the M7 pins with 1.5 mW for each list-bank
macro and 1.0 mW for each pointer macro, is 1.37% on VDD and 1.78% on VSS (run P27) against a
limit of 3% per rail. The chip's own drop down to the M7 pins adds to these figures, so the chip
must keep its share within the rest of its budget.

Clocks
------

``clk`` runs at 1.0 GHz. ``ctl_clk`` runs at 500 MHz and is ``clk`` divided by two in the chip's
clock generator. Its rising edge must coincide with every other rising edge of ``clk``, because
signals pass between the two domains without synchronizers and are timed with one ``clk`` period.
Both clocks must come from one source and run during every reset and whenever the block is not
idle.

The block balances its own tree so that ``ctl_clk`` reaches its registers with ``clk``. The chip
must therefore deliver both clocks to the block's pins with their edges aligned. The insertion
delay is the mean clock arrival at the block's registers, measured on the final layout with the
extracted parasitics of each corner.

.. list-table:: Insertion delay (run P27, sign-off report)
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 330 ps
     - 251 ps
     - 206 ps
   * - ``ctl_clk``
     - 341 ps
     - 254 ps
     - 202 ps

The timing models carry the clock tree path of each clock, which the chip's clock tree uses to
balance its own registers against the block's. The port registers of ``clk`` spread by 21 ps at
SS, and the core skew is 73.5 ps at SS, 71.0 ps at TT and 69.3 ps at FF (run P27).

The chip must deliver ``ctl_clk`` within 20 ps of ``clk`` at the pins, early or late. Only the
paths between the two clocks move with that skew. If ``ctl_clk`` arrives late, the hold slack of
the paths from ``clk`` to ``ctl_clk`` and the setup slack of those from ``ctl_clk`` to ``clk``
shrink by the skew, and if it arrives early, the other two. The tolerance each way is the smaller
of the two slacks, measured with the block's own uncertainty by ``scripts/crossing_paths.sh`` one
corner a session on the final layout, port paths included.

.. list-table:: Tolerance of the crossing paths (release 1.2, run P24, sign-off parasitics)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Hold, ``clk`` to ``ctl_clk``
     - Setup, ``ctl_clk`` to ``clk``
     - Setup, ``clk`` to ``ctl_clk``
     - Hold, ``ctl_clk`` to ``clk``
   * - SS
     - 43.3 ps
     - 415.1 ps
     - 107.4 ps
     - 80.8 ps
   * - TT
     - 29.4 ps
     - 586.5 ps
     - 369.7 ps
     - 46.7 ps
   * - FF
     - 22.0 ps
     - 675.4 ps
     - 498.9 ps
     - 22.2 ps

In release 1.2 the fast corner binds both ways: ``ctl_clk`` may arrive 22.0 ps late (the
interrupt status and the scan input of the control chain from ``clk``) or 22.2 ps early (the list
limit copied into the core). The shift mode gives the same hold figures. The block's worst hold
slack elsewhere (5.5 ps at FF, inside a list bank) does not move with this skew, so the 5 ps that
release 1.2's notes asked for was tighter than the block needs.

Release 1.3's constraints carry 20 ps on every path between the two clocks, on top of the
block's own uncertainty, and sign-off holds each such path to it. The tolerance below is measured
the same way as release 1.2's, with the block's own uncertainty alone.

.. list-table:: Tolerance of the crossing paths, ports included (release 1.3, run P27, sign-off parasitics)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Hold, ``clk`` to ``ctl_clk``
     - Setup, ``ctl_clk`` to ``clk``
     - Setup, ``clk`` to ``ctl_clk``
     - Hold, ``ctl_clk`` to ``clk``
   * - SS
     - 43.3 ps
     - 342.1 ps
     - 20.4 ps
     - 100.5 ps
   * - TT
     - 30.8 ps
     - 477.6 ps
     - 311.6 ps
     - 57.7 ps
   * - FF
     - 21.6 ps
     - 533.6 ps
     - 461.9 ps
     - 30.5 ps

``ctl_clk`` may arrive 21.6 ps late, bound by ``scan_in[15]`` into the control chain at FF, or
20.4 ps early, bound by the new read data path from the core reset's synchronizer to
``u_csr.csr_rdata[7]`` at SS. The chip must therefore deliver ``ctl_clk`` within 20 ps of ``clk``
at the pins, early or late, with the 1.6 ps at FF and 0.4 ps at SS that sign-off leaves on top
of it as the only margin.

Resets
------

``rst_n`` resets the core and ``ctl_rst_n`` the control domain. Both are asynchronous at the pins
and pass through a synchronizer of two flip-flops. They may be asserted and released at any time
and in any order, each for at least its minimum length with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Sequencing
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The L2 interconnect must be reset together with it, since the block abandons outstanding
       writes and does not wait for their responses.
   * - ``ctl_rst_n``
     - 3 ``ctl_clk`` cycles
     - A running frame goes on with the list base and limit that the core copied.

A port is usable in the first cycle after its domain's reset ends.

Port timing
-----------

The chip must meet the budgets below outside the block. Budgets count from the mean clock
arrival at the block's registers. Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and
every output to see 5 fF. The setup and hold uncertainties are 30 ps and 10 ps.

The Liberty model of each corner gives every timed input a setup and a hold check, and every
output a late and an early clock-to-output arc. The early arc is a second timing group on the same
output and clock, marked ``min_delay_flag : true`` and ``sdf_cond : "early"``. OpenSTA keeps only
one of two timing groups that agree on pins, type and conditions, and the ``sdf_cond`` keeps the
two apart. OpenSTA then reads them as parallel arcs, so the late arc sets the max arrival and the
early arc the min arrival. A tool that ignores ``min_delay_flag`` and takes the earliest and the
latest of parallel arcs reads the same times.

The setup and hold checks include the block's on-chip variation (5% on cells and nets, 10% on the
SRAM macros), because a derate at the chip does not reach the paths inside a check. The
clock-to-output arcs and the clock tree paths carry no derate, and take the chip's cell derate as
any cell does. The arcs equal the netlist with SPEF at a load of 5 fF. At other loads they follow
the table of the output's driving cell. The reset inputs keep the setup arc as
``write_timing_model`` writes it, without derate, and have no hold check.

``flow/views_compare.sh`` times the model and the netlist with SPEF at SS and FF, with the
functional constraints and with the clocks propagated from the block's pins. It fails when the
worst slack of a port group differs between the two by more than 3 ps, or when a group has no
path in either. The figures count from clock edges at the block's pins, without the chip's
insertion delay, so they serve only this comparison.

.. list-table:: Model against netlist with SPEF (run P27)
   :header-rows: 1
   :widths: 12 24 16 16 16 16

   * - Ports
     - Figure
     - SS model
     - SS netlist
     - FF model
     - FF netlist
   * - ``desc_*``
     - Input setup slack
     - 400.2 ps
     - 400.2 ps
     - 483.7 ps
     - 483.7 ps
   * -
     - Input hold slack
     - -244.8 ps
     - -244.8 ps
     - -170.7 ps
     - -170.7 ps
   * -
     - Clock to output, max
     - 659.0 ps
     - 659.0 ps
     - 379.2 ps
     - 379.2 ps
   * -
     - Clock to output, min
     - 443.7 ps
     - 443.7 ps
     - 261.6 ps
     - 261.6 ps
   * - ``l2_*``
     - Input setup slack
     - 378.7 ps
     - 378.7 ps
     - 396.1 ps
     - 396.1 ps
   * -
     - Input hold slack
     - -218.7 ps
     - -218.7 ps
     - -157.1 ps
     - -157.1 ps
   * -
     - Clock to output, max
     - 617.6 ps
     - 617.6 ps
     - 369.4 ps
     - 369.4 ps
   * -
     - Clock to output, min
     - 356.6 ps
     - 356.6 ps
     - 220.5 ps
     - 220.5 ps
   * - ``csr_*``
     - Input setup slack
     - 1,039.2 ps
     - 1,039.2 ps
     - 1,135.3 ps
     - 1,135.3 ps
   * -
     - Input hold slack
     - -279.7 ps
     - -279.7 ps
     - -180.0 ps
     - -180.0 ps
   * -
     - Clock to output, max
     - 599.5 ps
     - 599.5 ps
     - 328.9 ps
     - 328.9 ps
   * -
     - Clock to output, min
     - 422.1 ps
     - 422.1 ps
     - 243.7 ps
     - 243.7 ps
   * - ``scan_*``
     - Input setup slack
     - 369.9 ps
     - 369.9 ps
     - 420.6 ps
     - 420.6 ps
   * -
     - Input hold slack
     - -304.5 ps
     - -304.5 ps
     - -190.3 ps
     - -190.3 ps
   * -
     - Clock to output, max
     - 637.3 ps
     - 637.3 ps
     - 355.5 ps
     - 355.5 ps
   * -
     - Clock to output, min
     - 399.7 ps
     - 399.7 ps
     - 248.3 ps
     - 248.3 ps

The model at SS was also read back with ideal clocks and the constraints' derates, so its figures
count from the clock at the block's registers, and each port group was held to its budget. A
negative hold means that the input may change that long before the register clock.

.. list-table:: Port timing at SS (run P27, Liberty model)
   :header-rows: 1
   :widths: 12 10 10 18 18 16 16

   * - Ports
     - Clock
     - Budget
     - Inputs, setup and hold
     - Outputs, clock to output max and min
     - Outside left, inputs
     - Outside left, outputs
   * - ``desc_*``
     - ``clk``
     - 350 ps
     - 473.8 ps, -101.5 ps
     - 322.7 ps, 189.6 ps
     - 496.2 ps
     - 647.3 ps
   * - ``l2_*``
     - ``clk``
     - 550 ps
     - 295.4 ps, -127.6 ps
     - 281.3 ps, 102.5 ps
     - 674.6 ps
     - 688.7 ps
   * - ``csr_*``
     - ``ctl_clk``
     - 800 ps
     - 457.9 ps, -76.1 ps
     - 253.6 ps, 95.0 ps
     - 1,512.1 ps
     - 1,716.4 ps
   * - ``scan_*``
     - ``clk``
     - 300 ps
     - 554.1 ps, -76.0 ps
     - 311.5 ps, 145.6 ps
     - 415.9 ps
     - 658.5 ps

``desc_ready`` and ``csr_irq`` leave flip-flops. ``l2_awready`` and ``l2_wready`` reach the
output registers' load enables in the same cycle. Some outputs are constant and have no arc in
the model: ``l2_awaddr[4:0]`` (blocks are 32-byte aligned), ``csr_bresp[0]`` and ``csr_rresp[0]``.
The inputs ``csr_awaddr[1:0]`` and ``csr_araddr[1:0]`` are unused, since registers are word
aligned. ``scan_mode`` is held constant by both modes and is not timed.

Hold across the block's edge can be checked on the model at every corner. The netlist with SPEF
remains the reference, and the chip's own derates must match the block's for the two to agree.

Stall counter
-------------

Release 1.3 adds the read-only register STALL_CYCLES at 0x028 (Tile binner interface, Stall
counter). Software reads it after a frame, or while one runs, to tell a frame that the block
slowed (a high count) from one that the geometry engine starved. It changes no pin and no other
register. Its layout is made as a change order on release 1.2's database (``make eco-layout``),
and its views come from that database (``make eco-views``, run P27).

Two port figures move with the change. ``desc_valid`` now also feeds the stall flag, so the
``desc_*`` inputs' setup at SS grows from 442.9 ps to 473.8 ps and their hold from -141.9 ps to
-101.5 ps. The new read decode gate ``eco_stall_119`` loads ``u_csr.read_word[7]``, whose output
also drives ``scan_out[15]``, the last bit of the control chain, and the ``scan_*`` outputs'
clock to output at SS grows from 248.6 ps to 311.5 ps. Both stay within their budgets (release
1.2's figures are those of run P24).

L2 port
-------

Each block is one address beat and one data beat, AWLEN 0 and 32 bytes. Up to 64 writes are
outstanding, counted from the address handshake to the response handshake. This covers a
response 48 cycles after its data at one block each cycle, and the block sustains its full rate
only when L2 responds within 48 cycles. A slower response holds back the port and then the
intake through ``desc_ready``. ``l2_bready`` is high whenever the core is out of reset.

Idle state
----------

Between frames software leaves the block idle: both resets done, the registers written for the
next frame and no START. Every clock gate is then closed, and only the intake, the gate enables,
the frame control and the control domain are clocked. The chip may stop both clocks while the
block is idle, provided ``ctl_clk`` still rises with every other rising edge of ``clk`` when they
run again.

.. list-table:: Standard-cell power at TT (run P27)
   :header-rows: 1
   :widths: 40 30

   * - State
     - Power
   * - Workload
     - 52.60 mW
   * - Idle, every gate closed
     - 2.04 mW (3.87%, limit 15%)

Scan
----

``scan_mode`` opens every clock gate and holds both synchronized resets inactive. It is 1 for test
and 0 in functional operation. ``scan_en`` at 1 shifts. The tester drives ``clk`` and ``ctl_clk``
at up to 100 MHz in shift, and the shift mode is constrained by its own SDC.

.. list-table:: Scan chains (run P27)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flip-flops
     - Length
   * - 0 to 14
     - ``clk``
     - 17,864
     - 1,188 (chains 0, 3, 7 and 11), 1,222 (chain 5, with the stall counter's 33 flip-flops) or
       1,189 (the other ten)
   * - 15
     - ``ctl_clk``
     - 170
     - 170

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Chains are split by clock domain, so no
chain changes clock.
