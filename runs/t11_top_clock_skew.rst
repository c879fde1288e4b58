T11: the top's clock skew
=========================

The whole sign-off run S6 on the layout of T10 passed its clocks check, but the own target of 30 ps between
the earliest and latest register of the top failed:

.. code-block:: text

   FAIL  clock_skew/top               48.0 ps between the earliest and latest register, insertion 520.6 ps mean (skew at most 30 ps)

T9, built by the same tree scripts before the spine's M5 pitch was halved, had read 25.5 ps, so the figure
moves by some 20 ps with the routing around the tree.

Cause
-----

At SS, 171 of the 1,480 core-clock registers arrive 380 to 392 ps after the clock source and the rest 340 to
370 ps, with no register in between. The late group hangs under one branch of the tree
(``clkbuf_6_1_0``, ``clkbuf_7_2__f`` and leaves such as ``clkbuf_leaf_42``), whose three last stages take
45 to 63 ps each against 25 to 47 ps elsewhere. It holds the matcher, most of the north bus station and parts
of the PLL control and the weight collector.

The tree builder reported that it had kept 41 ps of its 30 ps bound back for what legalizing and routing
add, and that the tree stood at 46.5 ps before routing (the lines are among the log excerpts in ``tools/``).

Attempts
--------

Each attempt was built from T10's placement with the committed scripts and judged by sign-off's clocks and
slack checks:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Skew, sign-off (ps)
     - Setup / hold (ps)
     - Kept
   * - T10, bound 30 ps
     - 48.0
     - +97.6 / +4.9
     -
   * - bound 15 ps
     - 30.2
     - +76.0 / +11.7
     - yes
   * - bound 10 ps
     - 30.2, the same layout as at 15 ps
     - +76.0 / +11.7
     - no
   * - bound 15 ps, leaf clusters of 16 instead of 24
     - 36.4
     - +71.6 / +7.7
     - no
   * - bound 30 ps, then the routed tree evened out by the router's own repair
     - 44.9
     - +96.5 / +5.0
     - no
   * - the tree estimated on M6, which carries most of its wire, instead of M5
     - no change in the layout
     -
     - no
   * - bound 15 ps, matcher region 20 um high instead of 50, so the north station stands 30 um nearer the PLL
     - 31.3
     - +83.5 / +8.3
     - no

The routed repair changed ten clock cells in its first round and none in its second. It counts each
partition's clock pin with the insertion delay of its view, 62 ps of skew in its own terms, and so finds no
change worth keeping.

With the bound at 15 ps the late branch is gone. The spread at SS falls to 26.3 ps and at FF to 30.2 ps, where
the north bus station now runs about 10 ps behind the other units (244.5 to 258.7 ps against a mean of 240).
That station stands beyond the 50 um matcher region north of the PLL, so its branch carries more wire than
the south station's, and wires speed up less than cells from SS to FF. The remaining 0.2 ps are listed in
``signoff/pending``.

A later attempt shrank the matcher region from 50 to 20 um, which brings the north station 30 um nearer the
PLL without changing the bus floorplan. The tree builder then laid that branch out differently and the
station ran early instead of late (port registers 14.2 ps ahead of the mean at FF), so the spread rose to
31.3 ps and hold fell to +8.3 ps. The placement was not kept, since the length of the station's branch
alone does not set the spread.

T12: leaf buffers to the regular threshold on the routed top
------------------------------------------------------------

At FF the spread of 30.2 ps lies between the south bus station's earliest leaves (``clkbuf_leaf_49`` to
``_53``, their registers 10 to 15 ps ahead of the mean) and the north station's latest. The same leaves are
the earliest at SS. A leaf buffer in the regular threshold (``BUFx12_ASAP7_75t_R``) has the footprint and
pins of the low-threshold one and is about 4 ps slower at FF, so swapping it delays its 24 registers without
moving a wire. The stage ``15_clock_vt`` runs on the routed top after the ECO rounds, times it at FF alone
with extracted wires, and swaps the leaf of the earliest register as long as the spread shrinks:

.. code-block:: text

   clock vt: 1480 registers, spread 27.2 ps at FF
   clock vt: clkbuf_leaf_52__01692_ to BUFx12_ASAP7_75t_R, spread 25.7 ps
   clock vt: clkbuf_leaf_50__01692_ to BUFx12_ASAP7_75t_R, spread 24.6 ps
   clock vt: clkbuf_leaf_53__01692_ to BUFx12_ASAP7_75t_R, spread 23.8 ps
   clock vt: clkbuf_leaf_51__01692_ to BUFx12_ASAP7_75t_R, spread 23.5 ps
   clock vt: stop, clkbuf_leaf_52__01692_ is BUFx12_ASAP7_75t_R

The flow's own spread is about 3 ps below sign-off's, which counts the derates. The whole sign-off of the
top on this layout (T12) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - S7 (T11)
     - T12
   * - clock skew, sign-off
     - 30.2 ps
     - 26.9 ps
   * - setup, SS
     - +76.0 ps
     - +75.3 ps
   * - hold, FF
     - +11.7 ps
     - +10.3 ps (``shift``; +11.7 ps in ``func``)
   * - port skew at the core clock
     - 16.6 ps
     - 13.5 ps

Hold fell by 1.4 ps in ``shift``, on paths into the delayed registers. The own target of 30 ps is met, and
the row in ``signoff/pending`` is removed.
