B2: revision B0's first layout
==============================

``make b0-partition`` and ``make b0-top`` at commit a5589b4 in the working tree (8 threads), followed by the
sign-off command on both B0 configurations and the own flat timing check with ``--scan-en-timed``. Both
levels ran from synthesis of B0's sources (the released RTL, model and bench with ECO 1's patches) through
every stage of the flow, with the released settings, the released partition outline given to the floorplan,
and the constraints of run B1's fix (``scan_en`` timed in ``shift`` and, at the top, in the layout flow).

The partition
-------------

.. code-block:: text

   6_placed: setup wns 41.0 tns 0.0, hold wns -60.8 (ps)
   7_cts: setup wns 1.1 tns 0.0, hold wns 6.4 (ps)
   8_groute: setup wns -2.2 tns -26.4, hold wns 5.4 (ps)
   10_final: setup wns 7.7 tns 0.0, hold wns 7.9 (ps)
   10_final: 14801 cells (12491 logic, 2286 flops, 24 clock gates, 5678 buffers and inverters), 6 macros, SLVT 2.6%

The flow's own worst path (+7.7 ps) runs from ``scan_en``, which the layout flow times with the scan pins'
840 ps in ``func``; no signed-off mode holds that path at one core period. The partition took the released
outline (101.952 x 78.570 um, 8,010.4 um2) at 53.8% utilization after placement, and its 2,286 flops
(2,262 released and ECO 1's 24) went onto four chains by location. Its LEF abstract is byte for byte the
released one.

.. code-block:: text

   SIGNOFF FAIL input_scheduler_b0 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for input_scheduler_b0: run once with --record, and commit it

Every check passed but the record of figures, which a new configuration has only after a run with
``--record``: timing in every mode and corner, mutants (the draw over ECO 1's patched RTL), bench, coverage,
gate-level simulation, equivalence with B0's sources, DRC, LVS, IR drop and the die-area goal.

The top
-------

.. code-block:: text

   u_sched_0/clk: 245.4 -> 330.3 ps with 3 buffers, spine mean 535.5 ps      (revision A, run R6: 242.0 -> 242.0 ps
   u_sched_1/clk: 214.0 -> 332.9 ps with 4 buffers, spine mean 535.5 ps       with 0 buffers, spine mean 437.7 ps)
   10_cts: setup wns -67.6 tns -360.6, hold wns 6.4 (ps)
   11_groute: setup wns -40.5 tns -57.9, hold wns 6.5 (ps)
   13_eco: setup wns 40.1 tns 0.0, hold wns 12.1 (ps)
   16_final: setup wns 40.3 tns 0.0, hold wns 12.9 (ps)

The top's tree came out one level deeper than revision A's (12 against 11, latency up to 532.5 ps against
432.0 ps at the builder), as the grade's did (spine mean 536.0 ps, run G4), and the partitions' clock pins
took three or four delay buffers each to reach 200 ps below the spine's mean. Own flat timing with
``--scan-en-timed`` then read:

.. code-block:: text

   shift_slow   scan_en to 19746 scan-flop select pins: 19746 timed, worst setup 6424.4 ps, worst hold 44.8 ps
                scan_en to 192 clock-gate test inputs: 192 timed, worst setup 6463.7 ps, worst hold 127.5 ps
                scan_en   input   8   3400  3210.7   189.3  ...  u_sched_0/scan_en
   shift_fast   setup WNS   1113.6 TNS        0.0   hold WNS     -2.2 TNS      -57.9   (ps)
                mean clock arrival (ps): spine 380.69, u_sched_0 364.24, u_sched_1 357.63, ... u_sched_7 370.87
   misses (2):
     shift_fast: hold WNS -2.2 ps
     capture_fast: hold WNS -2.2 ps

   Startpoint: bus_in[121] (input port clocked by scan_clk)
   Endpoint: u_bus_station_south.bus_out[121]$_DFF_P_
     342.0  342.0   clock network delay (propagated)      <- the whole block's mean arrival at FF
     407.2  407.2   clock network delay (propagated)      <- the station's register
            -2.2   slack (VIOLATED)

- ``scan_en`` now stays inside every budget: 3,210.7 ps of the partition's 3,400 at SS (revision A's
  layout: 3,543.0), with every select pin and clock-gate test input timed at both corners.
- Hold missed by 2.2 ps at FF in ``shift`` and ``capture`` from ``bus_in`` to the south bus station. Flat
  timing counts the bus ports' budgets from the mean arrival of the whole block, and at FF the partitions'
  registers lie 10 to 23 ps before the spine's (revision A: -12.6 to +3.5 ps), which puts that mean about
  11 ps before the spine's own, from which the top's flow counts. The last repair kept 12 ps.
- The sign-off command's first run of the top failed ``crossings`` in ``shift``: with ``scan_en`` free, the
  check follows the functional paths in ``shift`` as well, and finds ``rst_n`` reaching the reset
  synchronisers there, which the released configuration's reset entry lists for ``func`` and ``capture``
  only. Its ``ir`` and ``power`` items could not run, because the partition's report was being written
  again by the partition's recording run beside it.

Fixes for the next run (B3)
---------------------------

- B0's top repairs hold at its last stage to 24 ps, as the grade does (``flow/top/top.mk``), which covers
  the 11 ps with room for the 6 ps by which the flow's extraction reads the bus stations' input hold above
  sign-off's. Only the stages from the routed-database repair on run again.
- The reset crossing of ``signoff/pigfish_arb_b0.toml`` names ``shift`` too, with the released reason: test
  mode bypasses neither synchroniser.
- The partition runs once with ``--record``, and the top after it, not beside it.
