C1: the compact derivative's outline, placement density and power grid
======================================================================

The compact derivative (specification, section The compact derivative) takes revision B0's sources and
constraints into a partition of 98.064 x 74.25 um (223 site steps by 267 rows of core) and a top that follows
it. These layouts were built in the working tree on the flow of commit f3b41ef and its parent changes, each in
about a minute per level; a partition at each setting below went from synthesis to GDS.

Partition floorplan
-------------------

Figures of the target check's method (cells, taps and macros over the core; cells and taps over the rows),
from the floorplan stage and the routed partition, against B0's layout of run B3:

.. list-table::
   :header-rows: 1

   * - Layout
     - Core (um2)
     - Rows (um2)
     - Utilization, floorplan / routed
     - Row area filled, floorplan / routed
   * - B0 (B3)
     - 7,658.1
     - 4,114.3
     - 48.1% / 53.7%
     - 39.5% / 49.9%
   * - compact, 267 rows
     - 6,944.9
     - 3,401.1
     - 53.1% / 59.2%
     - 47.7% / 60.2%

The floorplan stage planned 59.4% (cells scaled by the growth of 1.133, 2,062 um2 of memories, 58 um2 of
taps). The routed partition lands at 59.2%, inside the derivative's 60% within a point. The placer's
minimum feasible density (cells over free area) is 0.547 against B0's 0.450.

Placement density and routability
---------------------------------

The partition is judged against B0's with the same scripts (``tools/route_figures.py``): the global router's
overflow of the first routes and after repair no worse than B0's, no gcell edge over its real capacity, no
detailed-route violation. Tracks of overflow are counted against the adjusted capacity (30% kept back on
every layer); in every layout below, every edge over the adjusted capacity still had free tracks, and the
detailed router left no violation. Setup and hold are the flow's own at the finishing stage (SS and FF,
``func``).

.. list-table::
   :header-rows: 1

   * - Rows
     - Density
     - First routes
     - After the router's iterations
     - After repair
     - Flow setup / hold (ps)
   * - B0, 283
     - 0.62
     - 8,319
     - 188
     - 228
     - as B3
   * - 267
     - 0.78
     - 10,140
     - 21
     - 301
     - +12.7 / +7.4
   * - 267
     - 0.75
     - 9,823
     - 66
     - 213
     - -9.0 / +2.5
   * - 267
     - 0.70
     - 9,228
     - 37
     - 119
     - -97.2 / +5.5
   * - 267
     - **0.66**
     - 9,622
     - 23
     - 143
     - +11.4 / +5.7
   * - 271
     - 0.78
     - 9,525
     - 7
     - 77
     - +15.6 / +8.1
   * - 275
     - 0.78
     - 10,602
     - 36
     - 159
     - +15.7 / +6.6
   * - 279
     - 0.78
     - 10,639
     - 212
     - 375
     - +13.2 / +4.2
   * - 271
     - 0.66
     - 8,819
     - 61
     - 190
     - +11.6 / +5.5
   * - 275
     - 0.66
     - 8,572
     - 33
     - 406
     - +12.3 / +6.8
   * - 279
     - 0.66
     - 9,015
     - 230
     - 385
     - +5.4 / 0.0

The planned density, B0's 0.62 raised in the ratio of the row fill (0.78), left 301 tracks after repair
against B0's 228: the hold buffers of repair crowded the rows below the register-file column (x 70 to 80 um,
y 0 to 30 um), 241 of the 301 tracks. At 0.75 and 0.70 the overflow after repair fell within B0's, but the
repair did not close setup: at 0.70 the register file 1's write clock pin lay 42 fF of wire from its leaf
buffer (slew 163 ps), and hold repair put seven buffers on its write data, which then missed setup by 97 ps.
At 0.66 both hold: 143 tracks after repair, +11.4 / +5.7 ps. The derivative keeps 0.66.

The overflow of the first routes stays above B0's in every layout, at the planned outline and with 4, 8 and
12 more rows (the fallback of the plan, up to 279 rows and an aspect of 0.788 at the top): the figure moves
by about 10% from one placement to the next and does not fall with height. The map of the early overflow
(the router's report after its first pass, before rip-up, in 10 um bins; x to the right, north up) shows
the cause:

.. code-block:: text

   B0 (1,372 tracks)                        compact, 267 rows, 0.66 (1,660 tracks)
      0   1   0   0   0   0   0 149   0   0    0   0   0   0   0   0   0 168   0   0
      0   0   0   0   0   0   0 198   0   0    0   0   0   0   0   0   0  11   0   0
      0   1   0   0   0   0   0 242   7   0    0   0   0   0   0   0   0 352   1   0
      0   1   0   0   0   0   0 188  13   1    0   0   0   0   0   0   0 330  12   0
      0  16   9   3   4   0   0   3   9   0    0   8  17   1   0   0   0  90  16   0
      3   0   1  11   8   8  13 407  10   0    1   5   6   9  37  16   4 306  20   1
      0   2   0   2   5   1   0  24  24   0    4   1   2   2   4  12  20 172  14   1
      0   0   0   2   0   0   1   5   0   0    0   0   0   1   3   0   0   7   6   0

89% of B0's early overflow and 81% of the derivative's lies in the 70 to 80 um column: horizontal demand
over the register files (6.08 x 16.8 um each, M1 to M4 obstructed), where the horizontal layers M2 and M4
have no tracks, and in the pin channel beside them. Nets between the rows east of the column and the rest of
the partition take first routes straight across it and are then led round below it. The derivative's core
is 3.9 um narrower and 4.3 um lower, so its rows beside the column (18.1 um against 21.9 um) and below it
(19.7 um against 24 um) leave less room for that detour; added rows give back 1.08 um per step, and 12 rows
did not bring the figure to B0's. The router's own iterations then clear it (23 tracks left against B0's
188, none over the real capacity), and the detailed route is clean.

The partition's 48 spine-edge pins lie on the east edge from y = 28.6 to 64.9 um, all of them beside the
register-file column (y = 22.75 um to the core's top), as in B0, so every net between them and logic west
of the column has to go round it. A trial after run C2 (``runs/c1_east_pins_trial.patch``, the diff of a scratch copy of the flow, applied with
``git apply`` before ``make compact-partition``: pins evenly spread from y = 2.08 to 19.75 um below the
column, everything else as kept) gave 8,781 tracks of first-route overflow, 118 after repair, a clean
detailed route and +11.6 ps of setup in the flow: 9% less, still above B0's 8,319. It changes the released
pin plan, which the derivative keeps, and was not taken.

Decision: the planned outline, which meets both die-area goals, with placement density 0.66. The overflow of
the first routes (9,622 against 8,319) is an unmet routability criterion of the derivative, listed as open
in the README and with this cause in the release notes and ``signoff/pending``; the overflow after repair (143 against 228), the edges and the detailed route meet
theirs. A fallback step would have cost the partition goal at once (271 rows: 98.064 x 75.33 um,
7,387 um2 against 7,300) without meeting the criterion.

Power grid
----------

The first compact top (on the partition at 0.78) failed detailed routing with two violations:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VDD net:VSS
     bbox = (4.1800, 2.7660) - (104.2000, 2.8260) on Layer M8

pdngen counts the M8 lattice from the core edge. On this outline the lattice, anchored on the PLL's supply
rows, put its first VDD strap 12 nm below the core edge; pdngen then drew a 0.5 um VDD strap at y = 2.516 um
and a 0.5 um VSS strap at y = 3.076 um under each partition column, 0.06 um apart, where M8 wider than
0.49975 um needs 0.5 um (same at the north edge). With the lattice started one period below the core edge
(``M8_EDGE_PERIODS`` = -1, the derivative only), pdngen trims the strap that the edge cuts instead: the
south edge keeps one 0.5 um VDD strap at y = 0.996 um, the lattice is otherwise unchanged, and the top
routes with no violation. Revision A, ECO 1, the grade and B0 keep the released setting (0).

Grid stage: 42 bump sites (six columns by seven rows, ``VDD_PLL`` at (108.080, 162.528) and (158.080,
162.528)), as in B0. The static drop on the grid stage before placement (``make top-grid-ir``: eight
partitions at their routed 32.1 mW, the PLL at 3 mW, the spine's 4,400 unplaced cells left out):

.. list-table::
   :header-rows: 1

   * - Net
     - B0 (layout of B3)
     - compact
     - share
   * - VDD
     - 0.79%
     - 0.88%
     - 1.6%
   * - VSS
     - 1.08%
     - 1.20%
     - 1.6%
   * - ``VDD_PLL``
     - 0.28%
     - 0.28%
     - 1.6%

B0's sign-off drop, with the spine's cells placed and the sign-off command's feed model, was 1.29 / 1.44 /
0.61% (run B3). The grid-stage figure is an early estimate that leaves the spine out; the sign-off figure of
the derivative is in its release record.
