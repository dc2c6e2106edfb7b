Integration notes
=================

These notes are for the chip team that places ``tile_binner``. The ports and registers are
specified in the interface document (Tile binner interface).

Clocks
------

``clk`` and ``ctl_clk`` must come from one source. ``ctl_clk`` is ``clk`` divided by two, and its
rising edge must coincide with every other rising edge of ``clk`` within the chip's skew budget,
because signals pass between the two domains without synchronizers and are timed with one ``clk``
period. The block's timing assumes both clock ports are driven by a ``BUFx2_ASAP7_75t_L`` or
stronger, and that their arrivals at the pins match. In scan shift the tester drives both clocks
at up to 100 MHz.

Resets
------

``rst_n`` and ``ctl_rst_n`` may be asserted and released at any time, each for at least its
minimum length with both clocks running: 4 ``clk`` cycles and 3 ``ctl_clk`` cycles. The L2
interconnect must be reset together with ``rst_n``, since a core reset abandons outstanding writes
and the block will not wait for their responses.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Interface
     - Clock
     - Outside budget
     - Notes
   * - ``desc_*``
     - ``clk``
     - 350 ps
     - ``desc_ready`` leaves a flip-flop
   * - ``l2_*``
     - ``clk``
     - 550 ps
     - ``l2_awready`` and ``l2_wready`` reach output-register load enables in the same cycle
   * - ``csr_*``
     - ``ctl_clk``
     - 800 ps
     - ``csr_irq`` leaves a flip-flop
   * - ``scan_*``
     - ``clk``
     - 30% of the period
     -

Budgets count from the mean clock arrival at the block's registers. Every input is assumed to be
driven by ``BUFx2_ASAP7_75t_L`` and every output to see 5 fF.

Physical
--------

The metal stack is M1 to M7. No shape lies above M7. The supply pins are the M7 straps of VDD and
VSS, which the chip's grid contacts from above. The static drop inside the block is limited to 3%
of the supply on each rail, counting every macro at 1.5 mW, and the chip's own drop above M7 comes
on top of it. The intake pins lie along the middle of the west edge, the L2 pins along the east
edge, and the control, scan, clock and reset pins along the south edge.

Scan
----

The block has 16 chains of scan flip-flops from ``scan_in[n]`` to ``scan_out[n]``, split by clock
domain, with lockup latches where a chain changes clock. Hold ``scan_mode`` at 1 for test and at 0
in functional operation, and ``scan_en`` at 1 to shift.
