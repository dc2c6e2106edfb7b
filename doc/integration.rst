Integration notes
=================

``tile_binner`` is one flat hard block on ASAP7 with the metal stack cut to M1 to M7. It takes
primitive descriptors from the geometry engine on ``clk``, writes per-bin lists to L2 through an
AXI4 write master on ``clk``, and is controlled through an AXI4-Lite slave on ``ctl_clk``. The ports
and registers are specified in the interface document (Tile binner interface). Every figure below
names the run that gave it. Run P24 is the run of release 1.2, run P17 that of release 1.1, and
run P11 that of release 1.0.

Hand-off views
--------------

``make views`` writes the views from the final database. ``flow/views_read.sh`` reads them back
as the integrating level does and fails on any problem. The tables of pins, of the model against
the netlist and of port timing below are printed by ``scripts/integration_tables.py`` from that
output as kept in the run record (runs/P24/views_read.txt).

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

.. list-table:: Signal pins (run P24, LEF)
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

The pin placer may use M4 and M6 on the west and east edges, and run P24 has every one of those
pins on M4. The pins and the supply straps are those of releases 1.0 and 1.1.

Power
-----

The supply pins are the M7 straps of the block's grid. They are vertical, 0.544 um wide, and run
from y = 2.151 um to 131.769 um. The grid below them uses M1 and M2 rails and M5 and M6 straps.

.. list-table:: Supply pins (run P24, LEF)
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
macro and 1.0 mW for each pointer macro, is 1.37% on VDD and 1.78% on VSS (run P24) against a
limit of 3% per rail. The chip's own drop down to the M7 pins adds to these figures, so the chip
must keep its share within the rest of its budget.

Clocks
------

``clk`` runs at 1.0 GHz. ``ctl_clk`` runs at 500 MHz and is ``clk`` divided by two in the chip's
clock generator. Its rising edge must coincide with every other rising edge of ``clk``, because
signals pass between the two domains without synchronizers and are timed with one ``clk`` period.
Both clocks must come from one source and run during every reset and whenever the block is in use.

The block balances its own tree so that ``ctl_clk`` reaches its registers with ``clk``. The chip
must therefore deliver both clocks to the block's pins with their edges aligned. The insertion
delay is the mean clock arrival at the block's registers, measured on the final layout with the
extracted parasitics of each corner.

.. list-table:: Insertion delay (run P24, sign-off report)
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 327 ps
     - 249 ps
     - 205 ps
   * - ``ctl_clk``
     - 340 ps
     - 253 ps
     - 201 ps

The timing models carry the clock tree path of each clock, which the chip's clock tree uses to
balance its own registers against the block's. The port registers of ``clk`` spread by 20 ps at
SS, and the core skew is 73.7 ps at SS, 70.4 ps at TT and 68.7 ps at FF (run P24).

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

The fast corner binds both ways: ``ctl_clk`` may arrive 22.0 ps late (the interrupt status and
the scan input of the control chain from ``clk``) or 22.2 ps early (the list limit copied into
the core). The shift mode gives the same hold figures. The block's worst hold slack elsewhere
(5.5 ps at FF, inside a list bank) does not move with this skew. From release 1.3 the constraints
carry the 20 ps as uncertainty on every path between the two clocks, so that sign-off holds every
such path to it.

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

.. list-table:: Model against netlist with SPEF (run P24)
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
     - 430.9 ps
     - 430.9 ps
     - 498.7 ps
     - 498.7 ps
   * -
     - Input hold slack
     - -203.3 ps
     - -203.3 ps
     - -157.4 ps
     - -157.4 ps
   * -
     - Clock to output, max
     - 658.7 ps
     - 658.7 ps
     - 379.0 ps
     - 379.0 ps
   * -
     - Clock to output, min
     - 439.0 ps
     - 439.0 ps
     - 259.3 ps
     - 259.3 ps
   * - ``l2_*``
     - Input setup slack
     - 377.2 ps
     - 377.2 ps
     - 394.9 ps
     - 394.9 ps
   * -
     - Input hold slack
     - -217.0 ps
     - -217.0 ps
     - -155.7 ps
     - -155.7 ps
   * -
     - Clock to output, max
     - 617.4 ps
     - 617.4 ps
     - 369.4 ps
     - 369.4 ps
   * -
     - Clock to output, min
     - 355.0 ps
     - 355.0 ps
     - 219.3 ps
     - 219.3 ps
   * - ``csr_*``
     - Input setup slack
     - 1,038.3 ps
     - 1,038.3 ps
     - 1,134.7 ps
     - 1,134.7 ps
   * -
     - Input hold slack
     - -278.1 ps
     - -278.1 ps
     - -179.1 ps
     - -179.1 ps
   * -
     - Clock to output, max
     - 595.3 ps
     - 595.3 ps
     - 329.3 ps
     - 329.3 ps
   * -
     - Clock to output, min
     - 420.3 ps
     - 420.3 ps
     - 242.7 ps
     - 242.7 ps
   * - ``scan_*``
     - Input setup slack
     - 375.0 ps
     - 375.0 ps
     - 422.6 ps
     - 422.6 ps
   * -
     - Input hold slack
     - -283.6 ps
     - -283.6 ps
     - -170.0 ps
     - -170.0 ps
   * -
     - Clock to output, max
     - 593.3 ps
     - 593.3 ps
     - 373.8 ps
     - 373.8 ps
   * -
     - Clock to output, min
     - 394.8 ps
     - 394.8 ps
     - 244.7 ps
     - 244.7 ps

The model at SS was also read back with ideal clocks and the constraints' derates, so its figures
count from the clock at the block's registers, and each port group was held to its budget. A
negative hold means that the input may change that long before the register clock.

.. list-table:: Port timing at SS (run P24, Liberty model)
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
     - 442.9 ps, -141.9 ps
     - 323.5 ps, 185.3 ps
     - 527.1 ps
     - 646.5 ps
   * - ``l2_*``
     - ``clk``
     - 550 ps
     - 296.6 ps, -128.2 ps
     - 282.2 ps, 101.2 ps
     - 673.4 ps
     - 687.8 ps
   * - ``csr_*``
     - ``ctl_clk``
     - 800 ps
     - 457.3 ps, -76.6 ps
     - 250.6 ps, 94.6 ps
     - 1,512.7 ps
     - 1,719.4 ps
   * - ``scan_*``
     - ``clk``
     - 300 ps
     - 548.8 ps, -84.8 ps
     - 248.6 ps, 141.1 ps
     - 421.2 ps
     - 721.4 ps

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
slowed (a high count) from one that the geometry engine starved. It changes no port, pin or other
register. Its layout is made as a change order on release 1.2's database (``make eco-layout``),
and its views come from that database (``make eco-views``). Release 1.3's views are not yet
written, so the tables of this document are release 1.2's.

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
next frame, no START and both clocks running. Every clock gate is then closed, and only the
intake, the gate enables, the frame control and the control domain are clocked. The chip need not
stop the clocks.

.. list-table:: Standard-cell power at TT (run P24)
   :header-rows: 1
   :widths: 40 30

   * - State
     - Power
   * - Workload
     - 52.53 mW
   * - Idle, every gate closed
     - 1.98 mW (3.76%, limit 15%)

Scan
----

``scan_mode`` opens every clock gate and holds both synchronized resets inactive. It is 1 for test
and 0 in functional operation. ``scan_en`` at 1 shifts. The tester drives ``clk`` and ``ctl_clk``
at up to 100 MHz in shift, and the shift mode is constrained by its own SDC.

.. list-table:: Scan chains (run P24)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flip-flops
     - Length
   * - 0 to 14
     - ``clk``
     - 17,831
     - 1,188 (chains 0, 3, 7 and 11) or 1,189 (the other eleven)
   * - 15
     - ``ctl_clk``
     - 170
     - 170

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Chains are split by clock domain, so no
chain changes clock.
