S1: sign-off of input_scheduler
===============================

The whole sign-off command ran on the routed partition of commit 8aebed3 (outline 102.816 x 79.110 um, sized
for 53% after layout with cells that grow 15% from synthesis) and recorded its figures in ``runs/signoff.csv``.
Every check passed except mutants, which is listed in ``signoff/pending``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 88 s
   PASS  routing      6 of 6 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  drc          3 of 3 items passed, 451 s
   PASS  ir           2 of 2 items passed, 506 s
   PASS  gatesim      22 of 22 items passed, 515 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN input_scheduler (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +53.5 ps
   * - hold slack, func, FF
     - +6.5 ps
   * - placed cells
     - 13,951 (11,310 logic cells in synthesis)
   * - utilization (cells, taps and memories over the core)
     - 51.98%
   * - static IR drop
     - 0.146% (VSS), limit 0.4%
   * - power, workload
     - 31.9 mW, of which the memories' figures are estimates
   * - clock latency, skew
     - 193 ps, 30 ps
   * - coverage
     - 100% of lines and branches

The mutant survivors are the five that the bench cannot reach from the block ports, named in the pending
list. The utilization came out 1 point under the target because the routed cells grew 13.9% from synthesis,
not the 15% that the outline allowed for. The deck ran on 36 of the partition's 88 windows; two further
draws of 36 windows (``--seed 2`` and ``--seed 3``) also passed.
