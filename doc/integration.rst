Integration notes
=================

``tile_binner`` is one flat hard block on ASAP7 with the metal stack cut to M1 to M7. It takes
primitive descriptors from the geometry engine on ``clk``, writes per-bin lists to L2 through an
AXI4 write master on ``clk``, and is controlled through an AXI4-Lite slave on ``ctl_clk``. The ports
and registers are specified in the interface document (Tile binner interface). Every figure below
names the run that gave it. Run P29 is the run of release 1.4, run P27 that of release 1.3, run
P24 that of release 1.2, run P17 that of release 1.1, and run P11 that of release 1.0.

Hand-off views
--------------

``make views`` writes the views from the final database of the layout, which for release 1.4 is
that of run P29 (commit 22a68a6). ``flow/views_read.sh`` reads them back as the integrating level
does and fails on any problem. The tables of pins, of the model against the netlist and of port
timing below are printed by ``scripts/integration_tables.py`` from that output as kept in the run
record (runs/P29/views_read.txt).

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

.. list-table:: Signal pins (run P29, LEF)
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

The pin placer may use M4 and M6 on the west and east edges, and run P29 has every one of those
pins on M4. Every signal and supply pin shape of run P29 lies where release 1.2's pin placement
puts it, which release 1.3 kept (runs/P29/pins.txt), so the pins are those of releases 1.0 to 1.3.

Power
-----

The supply pins are the M7 straps of the block's grid. They are vertical, 0.544 um wide, and run
from y = 2.151 um to 131.769 um. The grid below them uses M1 and M2 rails and M5 and M6 straps.

.. list-table:: Supply pins (run P29, LEF)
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
LEF obstructs M1 to M7 from the south edge to y = 132.431 um. The 1.489 um strip along the north
edge holds no shape of the block besides its boundary (run P29, GDS).

The static IR drop inside the block, measured from the M7 pins with 1.5 mW for each list-bank
macro and 1.0 mW for each pointer macro, is 1.38% on VDD and 1.53% on VSS (run P29) against a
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

.. list-table:: Insertion delay (run P29, sign-off report)
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 361 ps
     - 273 ps
     - 223 ps
   * - ``ctl_clk``
     - 352 ps
     - 263 ps
     - 211 ps

The timing models carry the clock tree path of each clock, which the chip's clock tree uses to
balance its own registers against the block's. The port registers of ``clk`` spread by 20 ps at
SS, and the core skew is 66.4 ps at SS, 66.4 ps at TT and 66.9 ps at FF (run P29).

The chip must deliver ``ctl_clk`` within 20 ps of ``clk`` at the pins, early or late. Only the
paths between the two clocks move with that skew. If ``ctl_clk`` arrives late, the hold slack of
the paths from ``clk`` to ``ctl_clk`` and the setup slack of those from ``ctl_clk`` to ``clk``
shrink by the skew, and if it arrives early, the other two. The constraints of both modes add
these 20 ps to the uncertainty of every path between the two clocks, on top of the clocks' own
30 ps for setup and 10 ps for hold, so sign-off holds each such path to the full skew.

``scripts/crossing_paths.sh`` measures how far ``ctl_clk`` may move before one of these paths
fails. It runs one corner and mode a session on the final layout with the extracted parasitics of
that corner, and sets the uncertainty between the two clocks back to the clocks' own, to avoid
counting the 20 ps twice. In each direction it takes the worst setup and the worst hold slack over
the paths that start at the launching clock's registers, those to output ports included, and over
the paths from input ports timed against the launching clock. The tolerance each way is the
smaller of its two slacks, and the check fails where one is below 20 ps.

.. list-table:: Tolerance of the crossing paths, ports included (run P29, sign-off parasitics)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Hold, ``clk`` to ``ctl_clk``
     - Setup, ``ctl_clk`` to ``clk``
     - Setup, ``clk`` to ``ctl_clk``
     - Hold, ``ctl_clk`` to ``clk``
   * - SS
     - 65.4 ps
     - 51.4 ps
     - 253.5 ps
     - 133.1 ps
   * - TT
     - 40.8 ps
     - 335.7 ps
     - 464.2 ps
     - 83.9 ps
   * - FF
     - 27.5 ps
     - 500.1 ps
     - 540.1 ps
     - 50.3 ps

The fast corner binds both ways. ``ctl_clk`` may arrive 27.5 ps late, bound by the interrupt
status path from ``u_core.event_pulse[1]`` to ``u_csr.irq_status[1]``, or 50.3 ps early, bound by
the list limit copied into the core (``u_csr.list_limit[17]`` to ``u_core.list_limit[17]``). This
leaves 7.5 ps late and 30.3 ps early beyond the 20 ps that the chip may use. The shift mode has
the same hold slacks, and its setup slacks exceed 6.3 ns.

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

.. list-table:: Model against netlist with SPEF (run P29)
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
     - 386.6 ps
     - 386.6 ps
     - 490.5 ps
     - 490.5 ps
   * -
     - Input hold slack
     - -220.4 ps
     - -220.4 ps
     - -170.9 ps
     - -170.9 ps
   * -
     - Clock to output, max
     - 622.8 ps
     - 622.8 ps
     - 372.6 ps
     - 372.6 ps
   * -
     - Clock to output, min
     - 486.0 ps
     - 486.0 ps
     - 286.8 ps
     - 286.8 ps
   * - ``l2_*``
     - Input setup slack
     - 379.0 ps
     - 379.0 ps
     - 418.1 ps
     - 418.1 ps
   * -
     - Input hold slack
     - -256.6 ps
     - -256.6 ps
     - -176.2 ps
     - -176.2 ps
   * -
     - Clock to output, max
     - 608.9 ps
     - 608.9 ps
     - 365.3 ps
     - 365.3 ps
   * -
     - Clock to output, min
     - 396.9 ps
     - 396.9 ps
     - 242.8 ps
     - 242.8 ps
   * - ``csr_*``
     - Input setup slack
     - 1,086.2 ps
     - 1,086.2 ps
     - 1,168.5 ps
     - 1,168.5 ps
   * -
     - Input hold slack
     - -264.3 ps
     - -264.3 ps
     - -176.9 ps
     - -176.9 ps
   * -
     - Clock to output, max
     - 637.6 ps
     - 637.6 ps
     - 355.7 ps
     - 355.7 ps
   * -
     - Clock to output, min
     - 431.3 ps
     - 431.3 ps
     - 250.7 ps
     - 250.7 ps
   * - ``scan_*``
     - Input setup slack
     - 390.3 ps
     - 390.3 ps
     - 423.0 ps
     - 423.0 ps
   * -
     - Input hold slack
     - -287.0 ps
     - -287.0 ps
     - -193.1 ps
     - -193.1 ps
   * -
     - Clock to output, max
     - 608.0 ps
     - 608.0 ps
     - 379.3 ps
     - 379.3 ps
   * -
     - Clock to output, min
     - 420.0 ps
     - 420.0 ps
     - 257.7 ps
     - 257.7 ps

The model at SS was also read back with ideal clocks and the constraints' derates, so its figures
count from the clock at the block's registers, and each port group was held to its budget. A
negative hold means that the input may change that long before the register clock.

.. list-table:: Port timing at SS (run P29, Liberty model)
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
     - 515.8 ps, -148.7 ps
     - 263.7 ps, 203.7 ps
     - 454.2 ps
     - 706.3 ps
   * - ``l2_*``
     - ``clk``
     - 550 ps
     - 323.3 ps, -112.5 ps
     - 249.8 ps, 114.5 ps
     - 646.7 ps
     - 720.2 ps
   * - ``csr_*``
     - ``ctl_clk``
     - 800 ps
     - 420.2 ps, -104.5 ps
     - 278.8 ps, 94.9 ps
     - 1,549.8 ps
     - 1,691.2 ps
   * - ``scan_*``
     - ``clk``
     - 300 ps
     - 562.0 ps, -82.1 ps
     - 248.9 ps, 137.6 ps
     - 408.0 ps
     - 721.1 ps

``desc_ready`` is the AND of its ready flip-flop and the last stage of the core reset's
synchronizer, both on ``clk``, so that it falls at the edge at which a core reset takes effect.
``csr_irq`` leaves a flip-flop on ``ctl_clk``. ``l2_awready`` and ``l2_wready`` reach the output
registers' load enables in the same cycle. Some outputs are constant and have no arc in the model:
``l2_awaddr[4:0]`` (blocks are 32-byte aligned), ``csr_bresp[0]`` and ``csr_rresp[0]``. The inputs
``csr_awaddr[1:0]`` and ``csr_araddr[1:0]`` are unused, since registers are word aligned.
``scan_mode`` is held constant by both modes and is not timed.

Hold across the block's edge can be checked on the model at every corner. The netlist with SPEF
remains the reference, and the chip's own derates must match the block's for the two to agree.

Stall counter
-------------

The read-only register STALL_CYCLES at 0x028 is specified in the interface document (Tile binner
interface, Stall counter). Software reads it after a frame, or while one runs, to tell a frame that
the block slowed (a high count) from one that the geometry engine starved. It adds no pin and
changes no other register.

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

.. list-table:: Standard-cell power at TT (run P29)
   :header-rows: 1
   :widths: 40 30

   * - State
     - Power
   * - Workload
     - 57.08 mW
   * - Idle, every gate closed
     - 2.08 mW (3.64%, limit 15%)

Scan
----

``scan_mode`` opens every clock gate and holds both synchronized resets inactive. It is 1 for test
and 0 in functional operation. ``scan_en`` at 1 shifts. The tester drives ``clk`` and ``ctl_clk``
at up to 100 MHz in shift, and the shift mode is constrained by its own SDC.

The shift mode leaves ``scan_en`` free, so its input delays apply and its tree to the scan enable
pin of every flip-flop is checked for setup and hold on both clocks. In run P29 that tree has
27 ps of hold slack at SS and 18 ps at FF, and 6.34 ns of setup slack at SS
(runs/P29/scan_enable.txt).

.. list-table:: Scan chains (run P29)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flip-flops
     - Length
   * - 0 to 14
     - ``clk``
     - 19,576
     - 1,305 (chains 0 to 13) or 1,306 (chain 14)
   * - 15
     - ``ctl_clk``
     - 170
     - 170

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Chains are split by clock domain, so no
chain changes clock.
