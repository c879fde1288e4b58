T8: partition pins and the top's M4 tracks
==========================================

Sign-off's DRC of T6's merged GDS failed two M4 rules that the partition's own runs pass, on three draws of
windows. Both sets of markers lie inside the partitions:

.. code-block:: text

   fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (22.55, 42.20) in pigfish_arb, ...
   fail rule/M4.W.3: 2573 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

The first suspect was the partition placement. A copy off the top's M4 tracks would meet each top wire half a
track off, and leave pin and wire 48 nm high together. T8 rebuilt the top with the committed scripts on the
partition's current abstract (102.816 x 79.11 um) and measured both layouts. The placement proved right and
was left unchanged.

Pins
----

The partition's 280 signal pins are M4 rectangles of 84 x 24 nm on its east and west edges, each centred
12 nm above a multiple of 48 nm. Every partition's origin lies on a multiple of 48 nm in y, and the east
column's mirror about the y axis leaves y unchanged, so the pins of both columns lie on the top's M4 tracks
(offset 12 nm, pitch 48 nm). In T6 and in T8, each of the 2,240 pins meets a top wire of exactly its own
24 nm height.

The partition's vertical grids do not all match the top's. The west copies' M3 tracks lie 24 nm off the top's,
and the east copies' M3 tracks 6 nm and their M5 tracks half a pitch off. A mirrored copy keeps a grid only
where its mirror axis lies on a track or midway between two, which is 9 nm modulo 18 for M3 and 12 nm modulo 24
for M5, and no axis meets both. The offset has no effect here because the abstract blocks M1 to M5 over the
whole partition, so no top wire on M3 or M5 enters it. The stock M5.S.5 markers (128 west, 134 east) all lie
outside the partitions.

Cause
-----

Every M4.W.3 marker is a vertical edge of a 216 x 96 nm M4 plate, the lower plate of the two-cut M4 to M5 via
arrays that join the partition's grid to the memories' M4 supply rails. The rails are 96 nm high, 0.384 um
apart, and on a memory with a layout each plate would merge into its rail. In the top's GDS the memories are
empty cells, and sign-off draws a black box's LEF pins only at the level where it is placed. Each plate then
stands alone at the top, four minimum widths high. The partition's own run draws the memories' pins and sets
aside markers among them as the abstract's own, so it passes.

The M4.S.2 markers are pairs of edges 28 nm apart: a plate on a rail at the memory's edge, and the partition
wire that ends on the memory pin beside it. With the memory drawn, its rail ends 24 nm from that pin, which
is the abstract's own spacing.

Both rules were counted over the whole die of T8, unsampled, with the deck's expressions on the merged M4:

.. list-table::
   :header-rows: 1

   * - M4 of the top's GDS
     - M4.W.3
     - M4.S.2
   * - as streamed
     - 31,728 (two for each of 1,983 plates a copy)
     - 288 (144 in each column)
   * - with the memories' M4 pins drawn
     - 0
     - 1,424

The deck itself, rerun on six of the sampled windows with the memories' pins drawn, gave the same picture.
M4.W.3 fell from 372 markers to 0, M4.S.2 rose from 16 to 40 and the stock M4.S.3 from 27 to 69.

Sign-off
--------

DRC samples a fifth of the die's 10 um windows, so the counts below move with the outline and the draw as
well. T6 ran on 184 of 918 windows, T8 on 196 of 980.

.. list-table::
   :header-rows: 1

   * - Rule
     - Judged
     - T6 (west / east)
     - T8 (west / east)
   * - M4.W.3
     - yes
     - 2,573 (1,280 / 1,293)
     - 3,090 (1,494 / 1,596)
   * - M4.S.2
     - yes
     - 20 (20 / 0)
     - 16 (16 / 0)
   * - M4.S.3
     - no
     - 79
     - 47
   * - M4.S.4
     - no
     - 23
     - 4
   * - M4.S.5
     - no
     - 1,440
     - 1,498
   * - M5.S.5
     - no
     - 194
     - 262
   * - V1.S.4
     - no
     - 126, all in the spine
     - 116, all in the spine
   * - M6.W.2, M6.W.3, V6.S.1-2-3
     - yes
     - 743, 29, 64,773
     - 839, 16, 73,977

The M6 and V6 markers belong to the top's power grid. Routing passed all 6 items. Timing held on the final DEF,
with setup +94.5 ps and hold +4.5 ps (``--only slack``), and ``make top-check`` passed.

Open
----

M4.W.3 and M4.S.2 stay failed at the top, and no placement clears them. Drawing the memories' pins into the
top's copy of the partition at the GDS merge would clear M4.W.3, but it brings in the abstract's own M4.S.2,
which sign-off sets aside only at the partition's level. LVS, IR drop and the rest of sign-off were not run,
and DRC ran on one draw of windows.
