T7: static IR drop of the top
=============================

The routed top of T6 passed sign-off's timing, LVS, routing and grid checks, but not the static drop:

.. code-block:: text

   fail drop/VDD: 5.0854 % (at most 1.6), 35.6 mV at clkbuf_7_5__f__01692_ (162.81, 152.01)
   fail drop/VSS: 2.511 % (at most 1.6), 17.6 mV at u_pll (134.376, 170.424)

``VDD_PLL`` passed with 0.77%. That run counted only the spine's 7.2 mW and the PLL's 3 mW, because no
sign-off report of the partitions matched their GDS.

Cause
-----

Both worst points lie in the PLL's band. The cells beside the PLL, in the 10 um strips between its halo and
the partitions, sit under the ``VDD_PLL`` pads. There the M9 straps are ``VDD_PLL``, and the core M8 straps
that fell on the PLL's ``VDD_PLL`` rows were cut from pad to pad, so no VDD strap above M5 crossed the east
strip between y = 147 and 181 um. Its cells drew their current through 0.12 um M5 straps, about 3.9 ohm/um,
over up to 30 um. The current map shows the busiest M5 segments there and in the west strip:

.. code-block:: text

   M5,158.3640,164.9700,M5,158.3640,165.5100,4.445e-04
   M5,109.5400,147.1500,M5,109.5400,147.6900,4.530e-04

The PLL draws 4.3 mA from VSS. Its VSS rows on M8 reached the mesh through a single M9 strap, because the
core M8 straps stopped 7 um short of the PLL and the two core M9 VSS straps over it were cut beside the
``VDD_PLL`` straps that ran between them. The M8 mesh also sat 0.26 um below the PLL's rows: pdngen counts an
offset from the core origin to a strap's centre, not from the die origin to its edge.

Away from the PLL the spine read 5 to 9 mV. Rails ran up to 8 um to the next M5 strap of their net (M5 every
10.8 um), the M8 and M9 straps covered 27% and 32% of their layers, and each bump fed four 1.6 um squares on
each of its two straps.

While this ran, the partition grew to 102.816 x 79.11 um, and the top with it to 275.67 x 344.52 um. The
partition's own sign-off report now matches its GDS, so sign-off counts each copy with the 31.92 mW of that
run: 266 mW in all, where the trial counted 10 mW. With T6's grid, the same analysis on the new outline
reads 2.0% (VDD) and 2.5% (VSS) without the partitions' power and 3.2% with it.

Fix
---

The grid keeps its bump sites and its layers, and changes as follows:

.. list-table::
   :header-rows: 1

   * - Layer
     - T6
     - T7
   * - M5 in the spine
     - 0.12 um, VDD and VSS 2.7 um apart, every 10.8 um
     - 0.12 um, VDD and VSS alternating every 2.7 um
   * - M5 to M8 stacks
     - pdngen's default arrays
     - cuts 0.09 by 0.08 um apart, at most seven rows
   * - M8
     - 1.6 um, alternating every 6 um, 0.26 um off the PLL rows
     - 2.0 um, alternating every 3 um, VSS on every PLL row
   * - M9
     - 1.6 um, alternating every 5 um, two straps of each net under a pad
     - 1.5 um, alternating every 2.5 um, three straps of each net under a pad
   * - feed points
     - 4 points a strap, 6.4 um of each 16 um pad
     - one point every 1.5 um along each strap wholly under the pad

``VDD_PLL`` takes over the six M9 straps under each of its pads in the band, two M9 straps in the middle of the
PLL, and the M8 straps on the PLL's ``VDD_PLL`` rows from pad to pad. The grid script draws them after
pdngen, behind keep-outs 0.2 um wide down their middles, since a keep-out as wide as the strap also cut the
core straps beside it. pdngen stops the core M8 straps short of the PLL, so the script adds VDD M8 straps
between the PLL's rows and VSS M8 straps on its VSS rows across the band, 18 um beyond each pad, with copies
of the core grid's own stacks and M9 vias at their crossings. The PLL's VSS rows now meet five M9 VSS straps
and these M8 straps. No core strap crosses the PLL below M8, and ``make top-check`` passes.

The stack arrays also mend the grid's share of T6's DRC failures (V6.S.1-2-3, M6.W.2, M6.W.3). With cuts
0.08 um apart the M7 plates of three-column stacks came to 0.192 um, six minimum widths, which M7.W.3 forbids;
0.09 um in x leaves them at 0.212 um.

Results
-------

Sign-off's ``--only grid,power,ir,routing`` on the final DEF passed all four groups:

.. code-block:: text

   pass drop/VDD: 1.3501 % (at most 1.6), 9.45 mV at clkbuf_6_1_0__01692_ (118.152, 187.65)
   pass drop/VDD_PLL: 0.61129 % (at most 1.6), 4.28 mV at u_pll (137.832, 169.272)
   pass drop/VSS: 1.4003 % (at most 1.6), 9.8 mV at u_sched_4 (214.245, 303.178)
   note: each input_scheduler counts with the 31.92 mW of its own run

The columns headed "without partitions" come from the same analysis and feed points with the partitions'
power set to zero, as in the trial, and with the spine power of the trial, 91% of which maps onto the new
netlist by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - T6 trial
     - T6 grid, new outline, without partitions
     - T7, without partitions
     - T7 sign-off
   * - VDD drop
     - 5.09% (35.6 mV), east strip
     - 2.04% (14.3 mV), west strip
     - 0.81% (5.7 mV)
     - 1.35% (9.45 mV), west strip
   * - VSS drop
     - 2.51% (17.6 mV), PLL
     - 2.46% (17.2 mV), PLL
     - 0.78% (5.5 mV)
     - 1.40% (9.8 mV), ``u_sched_4``
   * - ``VDD_PLL`` drop
     - 0.77% (5.36 mV)
     - 0.77%
     - 0.61%
     - 0.61% (4.28 mV)
   * - matcher (``u_matcher*``), VDD / VSS
     - 6.19 / 7.42 mV
     - 2.95 / 4.82 mV
     - 1.65 / 2.54 mV
     - 5.24 / 6.57 mV (0.75% / 0.94%)
   * - PLL's VSS
     - 17.6 mV
     - 17.2 mV
     - 3.8 mV
     - 7.04 mV
   * - power counted
     - 10.2 mW
     - about 10 mW
     - about 10 mW
     - 265.7 mW

The 1.2% aim is met without the partitions' power and missed with it. At 2.8 W/mm2, each of the 20 bumps of a
rail carries about 19 mA, and the drop is spread over the mesh. In the analysis of the placed layout, halving
one layer's resistance at a time moved VDD from 1.34% to 1.11% (M9), 1.14% (M8) and 1.08% (M5), and a third of
the via resistance gave 1.26% (V5 to V7) and 1.29% (V8). M8 is at its densest legal straps, and M9 within a
tenth of it. Much of the M5 share lies in the partitions' own straps: the analysis feeds each partition pin's
share, about 1 mA, at the pin's centre, and joins it to the pin's stacks along the strap, so the worst VSS pin
of ``u_sched_4`` takes 0.5 mA over 1.4 um of its 0.216 um strap (1.5 mV). Wider M5 straps in the spine (0.216
um) brought the case without partitions to 0.51% and 0.62% but left the figures with them unchanged, and were
not kept.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T6 grid on the new outline
     - T7
   * - setup, hold in the flow (ps)
     - +76.7, +6.6
     - +79.3, +7.3
   * - setup, hold at sign-off (ps)
     - +94.5, +4.5 (T8)
     - +95.5, +3.2
   * - global route, first routes
     - 14,367 tracks on 7,188 edges
     - 15,590 tracks on 7,829 edges
   * - global route, final overflow
     - 3 tracks on 3 edges
     - 7 tracks on 7 edges
   * - detailed-route violations
     - 0
     - 0
   * - M3, M4, M5 capacity
     - 916,323, 676,960, 637,166
     - 895,007, 666,073, 607,155
   * - M6, M7 capacity
     - 1,591,349, 1,636,148
     - 1,607,765, 1,642,128

Sign-off's ``--only slack,electrical,clocks,routing`` passed all four groups. The worst setup is from
``scan_in[19]`` to ``u_sched_4/scan_in[3]`` at SS, the worst hold +3.2 ps from ``bus_in[296]`` in the shift
mode at FF. The denser M5 straps and their stacks take 1.6 to 4.7% of the capacity of M3 to M5, and the stacks'
smaller M6 and M7 plates give the bus back a little.

The flow from synthesis to the views took 87 s with four threads. Sign-off's grid, power, ir and routing took
4 min 48 s, and slack, electrical, clocks and routing 4 min 37 s.

Open points
-----------

The top stays at 1.35% and 1.40% with the partitions' power. The 1.6% share holds, but the 1.2% aim does not.
The stacks could take two or three arrays each along the 2 um M8 straps, for about 0.1%.

Sign-off's DRC (``--only drc``, 196 of the die's 980 windows) fails only on the via plates of the partitions'
memory rails, with the counts of T8 (M4.S.2 16, M4.W.3 3,090). The grid's V6.S.1-2-3, M6.W.2 and M6.W.3
markers of T8 (73,977, 839 and 16) are gone, and no M7.W.3 marker appears. It took 32 min 39 s with four
cores. LVS and the remaining sign-off groups were not run here.
