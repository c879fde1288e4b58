S5 to S7: sign-off of both levels
=================================

The whole sign-off command ran on the partition of run P5 (S5), on the top of run T10 (S6) and on the top of
run T11 (S7), each recording its figures in ``runs/signoff.csv``.

Partition (S5)
--------------

27 checks passed and mutants stayed open:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 763 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN input_scheduler (not signed off): 27 passed; open: mutants

Its first attempt at this commit failed gate-level simulation from random start 1 on every bench run. The
bench, newly strict at power-up, found ``req_flush`` still low after the fourth clock edge with ``rst_n``
low. The core reset synchronizer had powered up low, so the fall of ``rst_n`` was no edge for it, and the
scheduling reset flop, whose asynchronous clear the simulator takes only at an edge of its reset, kept its
random high until the first clock edge. The interface document now defines the outputs from the fifth edge
at power-up, and the bench judges from there.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5
   * - setup, SS
     - +15.8 ps (``scan_in[3]``; +60.9 ps without scan pins)
   * - hold, FF
     - +10.3 ps
   * - clock skew
     - 17.0 ps
   * - static IR drop
     - VDD 0.12%, VSS 0.17% (limit 0.4%)
   * - die area
     - 8,010 um2 (goal 8,030 um2)
   * - power, workload
     - 31.96 mW
   * - mutants, all and control
     - 25 of 30, 18 of 20

Top (S6 and S7)
---------------

S6 passed 28 checks, among them DRC for the first time at the top, and left only levels open behind the
partition. Its clock spread of 48.0 ps then failed the own target, which run T11 addressed. S7 ran on T11's
layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  ir           3 of 3 items passed
   OPEN  levels       0 of 1 items passed, 0 s
         fail input_scheduler: build/signoff/input_scheduler/report.json says OPEN
   SIGNOFF OPEN pigfish_arb (not signed off): 28 passed; open: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (T10)
     - S7 (T11)
   * - setup, SS
     - +97.6 ps
     - +76.0 ps
   * - hold, FF
     - +4.9 ps
     - +11.7 ps
   * - clock skew
     - 48.0 ps
     - 30.2 ps
   * - static IR drop
     - VDD 1.28%, VSS 1.44%, ``VDD_PLL`` 0.61%
     - VDD 1.28%, VSS 1.44%, ``VDD_PLL`` 0.61%
   * - die area
     - 93,787 um2 (goal 94,000 um2)
     - 93,787 um2
   * - power, workload
     - 265.9 mW
     - 265.9 mW
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Clean checkout
--------------

``make signoff`` ran in a fresh clone of commit 6d8df9f. It rebuilt both levels from synthesis, and both final
DEFs came out byte for byte equal to those of S5 and S7. Both sign-off runs gave the same verdicts, and their
record checks matched every figure recorded by S5 and S7. The own checks all passed except the top's clock
spread:

.. code-block:: text

   ok power-sources
   ok signoff-input_scheduler
   ok signoff-pigfish_arb
   ok four-state
   ok random-starts
   ok scan-shift-input_scheduler
   ok scan-shift-pigfish_arb
   ok flat-timing
   FAILED targets
   FAIL  clock_skew/top               30.2 ps between the earliest and latest register, insertion 569.5 ps mean (skew at most 30 ps)

Flat timing of that run passed in both modes at SS and FF, with setup +85.8 ps and hold +8.7 ps at worst. The
north partitions' scan pins use up to 792.9 ps of their 840 ps in ``func``. The random-start check passed 72
of 72 runs of the routed top.
