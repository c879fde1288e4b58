T4: the core clock tree against the partitions' insertion delay
================================================================

T2's tree reported ``Latency 68.1 - 491.4 ps`` and ``the registers of core_clk lie 174.1 ps apart``, and the
layout then took about 2,600 hold buffers at the clock tree and global route. Two causes showed in the
clock paths at the slow corner.

The placer had put the clock mux at the south edge beside the ``scan_clk`` and ``core_clk_out`` pins, 176 um
from the PLL's clock output on its north edge. The tree builder then buffered the PLL output twice to reach
the mux (67 ps), and the mux itself took 60 ps before the root buffer. The mux cells are now fixed in the
first row north of the PLL's halo, under its ``clk_out`` pin, and the test clock takes the long wire instead.

The tree builder balances each partition clock pin by the longest insertion delay of the partition's view
(``max_clock_tree_path``, 245 to 297 ps at SS), while its registers lie between 167 and 250 ps behind the
pin. The spine's registers therefore came about 250 ps after the pins, later than most partition registers,
and the partitions' grant, ready and flush outputs missed hold against the mean arrival at FF. A step after
the tree (``flow/top/block_clocks.tcl``) now delays each partition pin with buffers until it lies 200 ps
before the spine registers' mean at SS. The tree uses ``BUFx12`` cells and M5's wire resistance, as before.

.. list-table::
   :header-rows: 1

   * - Tree, trial on one placement
     - Spine registers SS (ps)
     - Partition pins SS (ps)
     - Registers FF (ps)
     - Hold ends under 0 at FF
   * - mux at the south edge
     - 563 to 602, mean 578
     - 286 to 350
     - mean 321
     - 416
   * - mux at the PLL
     - 462 to 487, mean 474
     - 206 to 244
     - mean 249
     - 5
   * - mux at the PLL, pins trimmed to 200 ps
     - 462 to 487, mean 474
     - 264 to 288
     - mean 249
     - 1 (``scan_in`` into the first chain flop)

In the routed layout of T6 sign-off reads the spine's mean arrival at 361 ps (SS), 266 ps (TT) and 213 ps
(FF). The port registers lie within 18 ps of it at every corner (limit 60 ps), and the clock slew at the
registers is 28 ps at TT (limit 60 ps).

The hold repair still added 1,890 buffers at global route. Its log showed 19 ends under the margin before
the last pass and 1,629 buffers in it: the repair pads every end near the margin, not only those that miss.
T5 follows that up.
