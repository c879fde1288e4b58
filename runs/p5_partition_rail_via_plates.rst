P5: via plates on the partition's memory rails
===============================================

The top's sign-off DRC failed M4.W.3 and M4.S.2 on the M4 plates of the vias that join the partition's M5
straps to the memories' M4 supply rails (run T8). Each plate was 216 x 96 nm, four minimum widths high. At the
top the memories are black boxes inside the hardened partition, so each plate stood alone there. P5 changes
the partition's grid so that every plate is legal on its own and still lies within its rail.

Cause
-----

pdngen joins a 0.216 um strap to a 0.096 um rail with the kit's wide power via rule, whose cuts are 216 x 24 nm.
Two cut rows fit the crossing, and pdngen then grows the M4 plate to the crossing's full height:

.. code-block:: text

   - via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24  + LAYERS M4 V4 M5
       + CUTSPACING 34 34  + ENCLOSURE 0 7 0 0  + ROWCOL 2 1  ;

Every M4.S.2 gap lies at the east end of descriptor memory 0 (mirrored), where a strap covers the rail ends.
The memory's signal pins there lie within a rail's height, 24 nm beyond its end, and the wire that ends on such
a pin stops 28 nm from the plate.

Plates
------

The rule manual allows odd multiples of the 24 nm minimum width for M4.W.3. With the memory drawn, the plate
must also merge with the rail into a rectangle, because the kit's LEF allows only rectangles on M4. Three
heights were judged:

.. list-table::
   :header-rows: 1

   * - Plate
     - Cut rows
     - Alone, as at the top
     - With the memory drawn
   * - 96 nm, as built
     - 2
     - fails M4.W.3
     - merges into the rail
   * - 120 nm, 19 nm enclosure
     - 2
     - passes, and is a width of the LEF's M4 width table
     - stands 12 nm above and below the rail, and the router reported 9,749 violations (7,762 Rect Only,
       1,957 shorts with the memory's M4 obstruction, 30 spacing), so the flow stopped at detailed routing
   * - 72 nm, 24 nm enclosure
     - 1
     - passes
     - lies inside the rail

Two cut rows need at least 82 nm (two 24 nm cuts 34 nm apart, or 81 nm with the design rule manual's 33 nm),
so a plate that fits within the rail holds one row. No legal plate keeps two cuts at a crossing.

Fix
---

Both memory grids (``memories`` and ``fine``) now join M4 to M5 with ``-max_rows 1``. pdngen still grows the
single-row plate to the rail height (36 nm enclosure), so the grid script then swaps each such via for one of
the same rule with a 24 nm enclosure, a 72 nm plate centred on the rail. pdngen already used that via where a
strap covers only part of a rail. The new plate also encloses its cut by 24 nm above and below, where the
two-row plate gave 7 nm against the 11 nm of the rule manual's V4.M4.EN.1.

A via whose plate would lie within 40 nm of a memory signal pin is left out, because the wire that ends on
that pin runs beside the rail end. This drops 26 crossings, all at the east end of descriptor memory 0. Of
these, 18 are the M4.S.2 gaps, and at the other eight a wire end would lie 30.5 nm from the plate's corner
(28 nm across and 12 nm above or below it).

.. code-block:: text

   memory rail vias: 1957 plates cut back by one width, 26 left out beside signal pins

Placement and signal routing did not change. The final DEF differs from the one before only in the supply
nets' vias, and the flow still reports +11.6 ps setup, +6.7 ps hold and no detailed-route violations.

Results
-------

Both rules were counted over the whole layout, unsampled, with expressions written from the rules'
descriptions and run on the merged M4. M4.W.3 was taken as the vertical edges whose length is an even multiple
of 24 nm, and M4.S.2 as facing vertical edges less than 40 nm apart with a common run. With the memory pins
drawn, markers wholly on a memory's own pins were set aside as the abstract's, as sign-off does at the
partition. These were 792 rail ends and 89 rail-to-pin gaps, the same before and after. For the top's
figures the top was rebuilt on the partition of each state and streamed with the memories empty. Its 31,728
edges before are T8's count, and the 288 gap markers of T8 are two for each of its 144 gaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - P5
   * - M4.W.3 in the partition, memories empty
     - 3,966 edges (1,983 plates)
     - 0
   * - M4.S.2 in the partition, memories empty
     - 18 gaps
     - 0
   * - M4.W.3 and M4.S.2 in the partition, memory pins drawn
     - 0 and 0
     - 0 and 0
   * - M4.W.3 in the top's GDS
     - 31,728 edges
     - 0
   * - M4.S.2 in the top's GDS
     - 144 gaps
     - 0
   * - memory rail crossings with a via
     - 1,991
     - 1,965
   * - V4 cuts at these crossings
     - 3,974
     - 1,965
   * - VDD drop at sign-off
     - 0.1206% (0.844 mV)
     - 0.1206% (0.844 mV)
   * - VSS drop at sign-off
     - 0.1457% (1.02 mV)
     - 0.1699% (1.19 mV)

The cuts and the drop at each memory's analysis point split as follows:

.. list-table::
   :header-rows: 1

   * - Memory
     - Crossings, cuts before
     - Crossings, cuts in P5
     - VDD / VSS drop before (mV)
     - VDD / VSS drop in P5 (mV)
   * - descriptor memories (2)
     - 1,265, 2,530
     - 1,239, 1,239
     - 0.30 to 0.47 / 0.30 to 0.46
     - 0.36 to 0.51 / 0.35 to 0.51
   * - queue-state memory
     - 330, 660
     - 330, 330
     - 0.34 / 0.28
     - 0.38 / 0.32
   * - register files (3)
     - 396, 784
     - 396, 396
     - 0.38 / 1.02
     - 0.65 / 1.19

Sign-off's ``--only grid,ir,drc,lvs,routing`` on the partition passed all five groups, as it did before the
change:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 23 s
   PASS  lvs          7 of 7 items passed, 87 s
   PASS  routing      6 of 6 items passed, 112 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  drc          3 of 3 items passed, 651 s
   pass 0.16986 % (at most 0.4), 1.19 mV at g_regfile[0].u_regfile.u_regfile (74.108, 68.448)

The deck ran on 36 of the die's 88 windows and left the same 18,435 markers in unjudged stock rules as
before. The flow took 80 s with four threads and the sign-off run 11 minutes.

Open points
-----------

The memory crossings carry half the cuts they had, and the worst VSS drop rose by 0.17 mV to 0.170%, against
0.4%. More crossings, for instance the fine straps over every memory, would restore the cut count but were not
tried. The 72 nm plate is no width of the LEF's M4 width table, nor was the 96 nm plate.

The top was rebuilt only to count the two rules; its sign-off was not run. Once that run passes them, the
pending entries of the top's M4.W.3 and M4.S.2 no longer match a failure and have to be removed. The deck's
own expressions were not used for the counts, M4.W.4 was not counted, and the final DEF still defines pdngen's
unused single-row 96 nm via.
