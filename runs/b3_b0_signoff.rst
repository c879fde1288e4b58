B3: revision B0 signed off, figures recorded
============================================

The layouts of run B2 with its fixes: the partition unchanged (its final DEF, netlist and parasitics are
B2's), the top run again from its routed-database repair with hold repaired to 24 ps, at commit a68be83
with the reset crossing of ``signoff/pigfish_arb_b0.toml`` listed for ``shift`` (committed in 050a862).
The sign-off command ran with ``--record`` on the partition and then on the top; the own checks ran one
by one as ``make b0-signoff`` lists them. Its recorded figures are in ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS input_scheduler_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pigfish_arb_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   input_scheduler_b0: die_area_um2=8010.4 cell_area_um2=2030.7 power_mw=31.993 setup_slack_ns=0.022519 hold_slack_ns=0.007283
   pigfish_arb_b0: die_area_um2=93787 cell_area_um2=1230.7 power_mw=266.47 setup_slack_ns=0.048973 hold_slack_ns=0.020457

   input_scheduler_b0  setup/func/SS   0.022519 ns, scan_in[0] to u_engine.queue_valid[54]$_DFFE_PP_/SI
                       hold/shift/FF   0.007283 ns, scan_en to u_engine.queue_valid[30]$_DFFE_PP_/SE
                       hold/func/FF    0.009947 ns, g_port[0].u_grant.grant_data[33]$_DFF_P_/QN to g_port[1].u_intake.word[31]$_DFF_P_/SI
                       mutants all 26 of 30 caught (2 others proved equivalent), control 18 of 20
   pigfish_arb_b0      setup/func/SS   0.048973 ns, req_valid[0] to u_sched_0/req_valid[0]
                       hold/shift/FF   0.020457 ns, bus_in[84] to u_bus_station_south.bus_out[84]$_DFF_P_/D
                       mutants all 29 of 30 caught, control 19 of 20
                       levels: input_scheduler build/signoff/input_scheduler_b0/report.json says PASS

Both levels pass every check that applies, in ``func``, ``shift`` with ``scan_en`` free and ``capture`` at
SS, TT and FF. The partition's worst hold is now a ``scan_en`` path in ``shift``, timed for the first time:
+7.3 ps at FF from the port to a select pin, with the partition's 50 ps hold budget outside.

The mutant draw over B0's RTL is the draw over ECO 1's patched RTL (runs E1 and E2): the survivors are
draws 3, 5, 7 and 14 of all and 91 and 102 of control, judged in the release notes (section Surviving
partition mutants).

Own checks
----------

.. code-block:: text

   flat timing (--scan-en-timed): FLAT TIMING PASS
     func_slow    setup WNS     44.4   hold WNS     32.4 (ps)
     func_fast    setup WNS    307.4   hold WNS     10.4
     shift_slow   setup WNS   1005.3   hold WNS     32.4
                  scan_en to 19746 scan-flop select pins: 19746 timed, worst setup 6424.4 ps, worst hold 44.8 ps
                  scan_en to 192 clock-gate test inputs: 192 timed, worst setup 6464.2 ps, worst hold 128.0 ps
     shift_fast   setup WNS   1113.6   hold WNS      9.8
                  scan_en to 19746 scan-flop select pins: 19746 timed, worst setup 6647.6 ps, worst hold 13.0 ps
                    (u_bus_station_south.bus_out[298]$_DFF_P_/SE)
                  scan_en to 192 clock-gate test inputs: 192 timed, worst setup 6670.5 ps, worst hold 74.0 ps
                    (u_sched_7/g_port[1].u_offsets.g_class[5].u_gate.u_gate/SE)
     partition scan_en pins in shift: up to 3,210.1 ps of 3,400 outside at SS, at least 6.0 ps against -50 at FF
   scan shift: the partition's 4 chains and the top's 36; scan capture 3,971 bits; capture self-test fails as it must
   four-state power-up: pass; random starts: 72 of 72 runs pass
   view check SS / TT / FF: largest difference 1.44 / 0.89 / 0.68 ps (top), 1.06 / 1.05 / 0.36 ps (partition);
     self-test: the shifted arc of req_valid[1] is reported
   PLL keep-out on the routed top: pass; its damaged case fails as it must
   power sources of signoff/pigfish_arb_b0.toml match the bump map
   targets: 19 passed, 0 failed

The ``shift`` runs time every scan-flop select pin and clock-gate test input of the block at both corners
(``func`` and ``capture`` hold ``scan_en`` at 0 and time none, as they must). The ``scan_en`` paths have
over 6.4 ns of setup at 100 MHz; their hold is narrowest at the south bus station's select pins, 13.0 ps at
FF, fed from the top's port through a short stretch of the tree.

Against release 1.2.1
---------------------

Release 1.2.1 is revision A after ECO 1 on the routed database (run E2). Its figures are from E2's
records unless named otherwise; the request valid paths of both were timed by ``flow/eco/path_slack.tcl``
at SS on each routed partition (``func``).

.. list-table:: Sign-off, worst slack at SS (setup) and FF (hold), ps
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (E2)
     - Revision B0 (B3)
   * - partition, setup
     - +15.9 (``scan_in[3]``)
     - +22.5 (``scan_in[0]``)
   * - partition, hold
     - +10.6 (``req_data[48]``)
     - +7.3 (``scan_en`` in ``shift``, newly timed); +9.9 in ``func``
   * - ``req_valid`` to the ready registers, ports 0 and 1
     - +126.4 and +105.0
     - +22.3 and +30.8
   * - top, setup
     - +75.3 (``scan_in[16]``)
     - +49.0 (``req_valid[0]`` to ``u_sched_0``)
   * - top, hold (every mode)
     - +10.3
     - +20.5 (``bus_in[84]`` in ``shift`` and ``capture``)
   * - flat timing, setup / hold
     - +86.3 / +5.0
     - +44.4 / +9.8

.. list-table:: Worst slack by class in ``func``, the layout flow's extraction with SS and FF loaded, setup / hold, ps
   :header-rows: 1

   * - Class
     - Partition E2
     - Partition B0
     - Top E2
     - Top B0
   * - scan inputs
     - +15.6 / +14.6
     - +23.1 / +14.7
     - +87.4 / +27.2
     - +80.6 / +36.4
   * - scan outputs
     - +2.5 / +38.2
     - +55.3 / +32.1
     - +58.5 / +83.5
     - +40.3 / +82.3
   * - request inputs
     - +69.4 / +12.6
     - +22.3 / +14.2
     - +108.1 / +44.2
     - +59.8 / +61.4
   * - port outputs
     - +141.5 / +34.7
     - +149.0 / +32.5
     - +171.0 / +83.6
     - +172.5 / +60.3
   * - spine or bus inputs
     - +290.0 / +19.2
     - +324.3 / +16.1
     - +222.0 / +18.6 (bus)
     - +213.8 / +34.7 (bus)
   * - spine or bus outputs
     - +179.4 / +34.4
     - +192.2 / +33.5
     - +217.4 / +57.4 (bus)
     - +207.8 / +53.1 (bus)
   * - internal
     - +108.1 / +11.2
     - +44.0 / +10.4
     - +988.9 / +33.2
     - +992.4 / +27.9

.. list-table:: Implementation
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (E2)
     - Revision B0 (B3)
   * - cells placed, partition / top
     - 14,431 / 9,423
     - 14,801 / 10,147
   * - cell area, partition / top (sign-off)
     - 2,017.1 / 1,171.0 um2
     - 2,030.7 / 1,230.7 um2
   * - partition utilization
     - 53.5%
     - 53.7%
   * - SLVT share, partition / top
     - 3.5% / 2.7%
     - 2.6% / 2.6%
   * - clock skew, partition / top
     - 16.8 / 26.9 ps
     - 21.8 / 28.7 ps
   * - mean insertion, partition / top (sign-off figure)
     - 201.2 / 570.1 ps
     - 188.1 / 669.7 ps
   * - partitions against the spine, SS / FF (flat)
     - -6.4 to +15.5 / -12.6 to +3.6 ps
     - -4.1 to +5.4 / -23.1 to -9.8 ps
   * - static IR drop, partition VDD / VSS
     - 0.121% / 0.170%
     - 0.190% / 0.170%
   * - static IR drop, top VDD / VSS / VDD_PLL
     - 1.286% / 1.443% / 0.611%
     - 1.286% / 1.442% / 0.611%
   * - power at TT on the bench's workload, partition / top
     - 32.01 / 266.4 mW
     - 31.99 / 266.5 mW
   * - scan chains
     - each partition 565 to 589 (ECO 1's 24 registers on chain 2), longest 589, 7.4% over the mean
     - each partition 571 and 572, spine 364 and 365, longest 572, 4.3% over the mean of 548.5
   * - ``scan_en`` to select pins and clock-gate test inputs in ``shift``
     - not timed (held by case analysis)
     - 19,746 and 192 timed; setup over 6.4 ns, hold 13.0 and 74.0 ps at FF (flat)

B0's partition built from RTL is 370 cells and 13.7 um2 larger than the ECO'd one, within the released
outline at 53.7%. Its request valid paths, which the ECO placed with room to spare, come out near the
flow's setup margin here, since a full build stops repairing once a path meets it; the partition's worst
setup is still on a scan input, +22.5 ps. The top gained 724 cells and 59.7 um2: the ``scan_en`` tree
now held to 600 ps outside and repaired for hold, and the hold buffers of the last repair at 24 ps. Its
tree is one level deeper than revision A's (mean insertion 669.7 ps), so B0's ``core_clk_out`` offsets
differ from the released ones; the chip reads them from B0's views. ECO 1's registers are spread over the
partition's four chains by location, where the ECO had stitched them all into chain 2.

B0's LEF abstracts of both levels are byte for byte those of release 1.1 (as rebuilt in run R6), and
its hand-off views were written by ``make handoff``.
