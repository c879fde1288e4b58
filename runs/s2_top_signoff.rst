S2: sign-off of pigfish_arb
===========================

The whole sign-off command ran on the routed top of run T7 (275.67 x 344.52 um, the partitions of run S1) and
recorded its figures in ``runs/signoff.csv``. The committed flow rebuilds the same final DEF (equal SHA-256).
26 checks passed. Two failed and one is open, each listed in ``signoff/pending``:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 68 s
   PASS  crossings    6 of 6 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  bench        15 of 15 items passed, 199 s
   FAIL  gatesim      0 of 22 items passed, 236 s
         fail synth/test=workload: fails from seed2, seed3: %Error: sched_voq_length.sv:64: Assertion failed
         in pigfish_arb_tb.dut.u_u_sched_2.u_length.g_port[0].g_voq[6].match_on_empty_voq
   PASS  power        3 of 3 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  routing      6 of 6 items passed, 435 s
   PASS  ir           3 of 3 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 1194 s
   FAIL  drc          3 of 5 items passed, 1228 s
         fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm'
         fail rule/M4.W.3: 3090 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         fail input_scheduler: build/signoff/input_scheduler/report.json says OPEN
   SIGNOFF FAIL pigfish_arb (not signed off): 26 passed; failed: gatesim, drc; open: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +95.5 ps
   * - hold slack, shift mode, FF
     - +3.2 ps
   * - placed cells of the top level
     - 9,491 (4,397 logic cells in synthesis)
   * - static IR drop, worst rail
     - 1.40% (VSS), limit 1.6%
   * - power, workload, with each partition at its own run's figure
     - 265.7 mW, the memories' share an estimate
   * - clock skew, insertion
     - 41.5 ps, 537 ps
   * - mutants
     - all and control bars met

The gate-level failure comes from the partitions' own assertions, which the top simulates as RTL: they fire
at the first core clock edge on a randomized power-up state, before the scheduling reset arrives. The DRC
markers are the via plates on the nested memories' supply rails (run T8). The grid's own V6, M6 and M7 markers
of the trial run are gone. The deck ran on a sample of the die's windows, as the command does at this size.
