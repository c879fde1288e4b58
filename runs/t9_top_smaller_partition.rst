T9: the top on the partition of run P4
======================================

The top was rebuilt with the committed scripts on the partition of run P4 (101.952 x 78.570 um). The
outline follows from the partition's: 2 x 5 um strips, two partition columns and the 60 um spine across, and
four partition rows with 6 um channels and 5 um strips up the die.

.. code-block:: text

   outline: die 273.942 x 342.360 um (w:h 0.800), partition 101.952 x 78.570 um, spine 60.0 um, channel 6.0 um
   15_final: setup wns 69.1 tns 0.0, hold wns 7.4 (ps)

The die area is 93,787 um2 against the goal of 94,000 um2 (275.67 x 344.52 um and 94,975 um2 before). The
bump grid is anchored on the PLL centre, which moved by 0.86 um in x and 1.10 um in y, so the sign-off feed
points were written again from the grid stage's bump map.

Clock skew
----------

Sign-off's clocks check on this layout gives 25.5 ps between the earliest and latest register of the top at
FF (25.0 ps at SS), against 41.5 ps in run S2. The tree scripts are unchanged. The 1,480 core-clock sinks of
the top, grouped by unit at SS:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - ``u_pll_control``
     - 121
     - 377.8
     - 371.7
     - 385.4
   * - ``u_bus_station_north``
     - 544
     - 378.4
     - 371.8
     - 384.9
   * - ``u_matcher``
     - 118
     - 381.2
     - 375.7
     - 385.3
   * - ``u_match_distributor``
     - 50
     - 382.5
     - 371.2
     - 392.1
   * - ``u_weight_collector``
     - 70
     - 382.7
     - 371.2
     - 392.7
   * - ``u_bus_station_south``
     - 544
     - 385.6
     - 377.4
     - 396.2

The spread is set by the weight collector's earliest register (``weight[2]``) and the south bus station's
latest (``bus_out[324]``). The station at the south end of the spine runs about 7 ps behind the north one,
and both stay within the 30 ps bound, so the tree was left as it is. Flat timing puts each partition's
registers within 24 ps of the spine's mean at every corner (``u_sched_2`` is latest, +23.7 ps at SS).

Flat timing and scan chains
---------------------------

Flat timing passes in both modes at SS and FF. The scan pins of the partitions now carry 840 ps outside in
``func``, and the north partitions use up to 805.9 ps of it (``u_sched_4/scan_in[0]`` at SS). The own chain
check reads the longest of the 36 chains, 566 flops, as 4.2% over the mean of 543.2.

Sign-off (run S4)
-----------------

The whole sign-off command ran on this layout. 27 checks passed. Static IR failed on VSS, and DRC stayed open
on the two M4 rules of the partition's memory rails, which run P5 then removed:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 595 s
         fail drop/VSS: 2.2107 % (at most 1.6), 15.5 mV at clkbuf_7_0_0__01692_ (156.546, 155.52)
   OPEN  drc          3 of 5 items passed, 1493 s
         fail rule/M4.W.3: 3074 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm'
   SIGNOFF FAIL pigfish_arb (not signed off): 27 passed; failed: ir; open: drc, levels

The VSS voltages along the row rail at y = 155.52 um, the first row beside the PLL's south-east corner, are
lowest at the M5 strap at x = 160.84 um (9.8 mV) and rise to 15.5 mV at its west end, 4.3 um away, where
four clock tree buffers of the core clock stand. That piece of row runs from the PLL halo at 156.06 um to the
partition's halo at 165.89 um, and with VSS straps every 5.4 um it met only one. Run T10 halves the M5 pitch
in the spine.

Hold came out at +0.5 ps in ``shift`` at FF, on ``bus_in[299]`` into the south bus station, where the flow's
last repair had left +6.0 ps by its own extraction. Run T10 raises the routed repair's hold margin to 12 ps.
