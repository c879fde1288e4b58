P2: static IR drop of input_scheduler
=====================================

The first layout of the partition failed only the static IR check. VDD dropped 0.12% and VSS 1.35%, against
the partition's share of 0.4% of the rail:

.. code-block:: text

   drop/VDD  0.11771 % (at most 0.4), 0.824 mV at g_port[1].u_descriptor_ram.u_ram (35.718, 54.768)
   drop/VSS  1.3514 % (at most 0.4), 9.46 mV at g_regfile[0].u_regfile.u_regfile (74.108, 66.576)

Cause
-----

Each register file is 6.08 um wide and takes its supply over eleven M4 rails per net, 0.096 um wide (about
5 ohm/um). With one VSS and one VDD strap every 5.76 um, each file was crossed by a single strap of each net.
The analysis draws a file's current at the middle of each rail (x = 74.108 um). The VDD strap crossed
0.2 um from there, but the VSS strap crossed at the file's west edge, so each VSS rail carried 0.66 mA over
2.7 um of M4. The current map shows the same current on all eleven rails of each file:

.. code-block:: text

   M4,71.424,66.576,M4,74.108,66.576,6.591e-04
   M4,71.424,66.576,M5,71.424,66.576,6.591e-04

The standard cells came second. Their M1 and M2 rails are 18 nm wide (about 28 ohm/um together), and the
clock leaf buffers that drive the register files sit at the row ends east of the file column, up to 3.8 um of
rail from the nearest VSS via stack, because the strap on that side falls into the macro halo. They reached
2.6 mV on VSS.

Fix
---

The core straps keep their width of 0.216 um and move to a pitch of 2.88 um, so that VSS and VDD alternate
every 1.44 um and no row end lies more than one pitch from a stack of each net. A second grid pass then lays
0.216 um straps at a pitch of 0.96 um over each register file, between the core straps and on the same
lattice (the core pitch is three times the fine one, so both alternate VSS and VDD alike). The core straps run
through the files unbroken, which keeps each net one connected grid, and the fine straps become supply pins
of their own, twelve per net, each 15.5 um long. The partition now has 46 M5 pin shapes per net instead of 17.
The settings are STRAP_PITCH, MACRO_STRAP_PITCH and MACRO_STRAP_CELLS.

Three other grids were tried. The first two were judged on a fixed placement with the sign-off powers, the
third went through the flow and sign-off:

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - fine straps as a macro grid of their own, pins added
     - the core straps are cut over the files, the fine straps form islands, and the power-grid check fails
   * - core straps at 5.76 um, fine straps at 1.152 um
     - register files 1.1 mV, but clock buffers at row ends 2.5 to 2.6 mV on VSS (0.35 to 0.37%)
   * - core straps 0.12 um wide at 2.88 um, fine straps 0.216 um
     - 0.170% and 0.179%, but 7,728 deck markers of V4.M5.AUX.2, since a 0.12 um strap takes single cuts
       that do not span it

The last result also set the strap width. Only the kit's wide power via, whose cut is as long as a 0.216 um
strap is wide, satisfies the deck's self-aligned via rule. Where a core strap covers only the end of a
memory rail (55 crossings at the west edge of the second descriptor RAM) no via is placed, for the same reason.

Results
-------

The partition's port budgets changed while this work ran (700 ps request and grant budgets, 50 ps on the hold
side), so timing and routing below compare both grids on the current constraints. The drop before is that of
the first layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.76 um straps
     - 2.88 um straps and fine straps
   * - VDD drop
     - 0.118% (0.82 mV)
     - 0.176% (1.23 mV, clkbuf_leaf_81_clk at (79.596, 75.33))
   * - VSS drop
     - 1.351% (9.46 mV)
     - 0.146% (1.02 mV, g_regfile[0] at (74.108, 66.576))
   * - global route overflow, first route
     - 39 tracks on 27 edges
     - 40 tracks on 40 edges
   * - global route overflow after repair
     - 84 tracks on 84 edges
     - 334 tracks on 291 edges
   * - detailed-route violations
     - 0
     - 0
   * - M3, M4, M5 capacity in global route
     - 168,976, 129,217, 156,473
     - 157,088, 125,893, 126,979
   * - setup, hold at sign-off (ps)
     - +36.7, +10.3
     - +43.9, +10.1
   * - setup, hold in the flow (ps)
     - +31.6, +10.8
     - +27.0, +10.3
   * - utilization
     - 56% (4,058 um2)
     - 56% (4,058 um2)

The worst setup path is the same in both, from req_valid[0] to the intake's request_ready register. The
straps take about a quarter of the M5 tracks instead of an eighth, and twice as many M2 to M5 stacks take
M3 and M4 capacity. Global routing after repair overflows more, but every edge keeps free
tracks and detailed routing finished clean. Sign-off then passed grid, power, ir, routing, slack, drc and lvs
on the final layout (31.98 mW, 0 deck violations, 19,363 markers in stock rules that are not judged).

The flow from the floorplan took 62 to 77 s with four threads, 23 to 34 s of it in detailed routing. The
sign-off run of grid, power, ir and routing took 4.5 to 5 minutes, and slack, routing, drc and lvs 3.5 to
4 minutes.

Open points
-----------

The pending row for the partition's IR drop no longer matches a failure, and sign-off fails the ir group
until it is removed. The top lands on the new pins through its M5 to M8 stacks; its grid and its own IR drop
were not rerun with them, and the narrower spacing of the partition's straps was not checked against the
top's via rules. The other sign-off groups were not run.
