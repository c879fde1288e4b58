P1: first layout of input_scheduler
===================================

The first synthesis of the full partition RTL with eight deadline classes gave 11,302 standard cells and the
six memories, about half of the 22,000 cells that the plan estimated. The outline was therefore derived from
the synthesized area and not from the plan's 110 x 84 um: cells with their scan twins (1,721 um2), memories
(2,062 um2) and taps (56 um2) over 0.53 give 7,245 um2, which at the plan's aspect and with the 91.8 um row of
memories on the north edge gives a die of 99.36 x 76.68 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS
     - Hold WNS (ps)
   * - global placement
     - +151.5
     - 0
     - +5.5
   * - placed, hold not repaired
     - +119.9
     - 0
     - -10.8
   * - after the clock tree
     - +104.5
     - 0
     - +7.2
   * - finished, extracted
     - +131.0
     - 0
     - +13.6

Global routing left 13 tiles one track over capacity near x = 77 um, next to the register-file column on the
spine side, and the detailed router finished with no violations. Scan flops form four chains of 565 and 566
flops. The routed partition has 13,256 standard cells, 1.9% of them SLVT. The clock tree has 197 to 213 ps
of latency and 16 ps of skew.

The tightest path runs from the intake's class register to the enqueue deadline
(``g_port[0].u_intake.cell_class[0]`` to ``u_engine.enqueue_deadline``), which synthesis estimated at 6 ps of
slack and which closed with 120 to 130 ps after layout. No RTL change was needed.

Not checked in this run: IR drop of the partition (the power check could not run until the PLL's views were
named in the configuration), and flat timing across both levels.
