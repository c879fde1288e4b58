R1: first release run
=====================

R1 was the first release run. The clock ECO of run T12 followed it and met the top's skew target, so the
release run R2 of the next commit replaced it as the run of release 1.0.

R1 is ``make signoff`` in a clean checkout of commit 5d92e5d, followed by ``make release`` (the sign-off
command with ``--release``) at both levels on the layouts it built. The build took 3 minutes to GDS and the
whole run 49 minutes on 15 cores. ``make release`` ran both levels side by side in 29 minutes, started while
the last own checks of ``make signoff`` were still running. Both final DEFs came out byte
for byte equal to those of runs S5 and S7, so the figures of those runs stand for R1 as well.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN input_scheduler (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pigfish_arb (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

With the release bars an open item fails, and the mutants of the partition are 25 of 30 caught against 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1065 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL input_scheduler (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
         fail input_scheduler: build/signoff/input_scheduler/report.json says OPEN
   SIGNOFF FAIL pigfish_arb (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Nothing else fails at either level. The top's levels check fails only because the partition's run is not a
pass.

Own checks
----------

.. code-block:: text

   ok power-sources
   ok signoff-input_scheduler
   ok signoff-pigfish_arb
   ok four-state
   ok random-starts
   ok scan-shift-input_scheduler
   ok scan-shift-pigfish_arb
   ok flat-timing
   ok view-check
   ok view-check-damaged
   ok pll-keep-out
   ok pll-keep-out-damaged
   FAILED targets
   failed: targets

The one target that fails is the top's clock spread, as in runs T11 and S7:

.. code-block:: text

   FAIL  clock_skew/top               30.2 ps between the earliest and latest register, insertion 569.5 ps mean (skew at most 30 ps)

The other 18 targets pass, among them ``ir/VDD_at_matcher`` at 0.67% and ``ir/VDD_PLL_at_pll`` at 0.61%.
Random starts passed 72 of 72 runs, scan shift passed through the 4 chains of the partition and the 36 of
the top.

Flat timing across both levels
------------------------------

The flat timing check reads the top's final netlist and SPEF with all eight partition copies from their own
final netlist and SPEF, one OpenSTA session per mode and corner, and holds the part of each worst path that
lies outside a partition pin to that pin's budget, counted from the mean clock arrival at that partition's
registers. It passed in every session:

.. code-block:: text

   func_slow    setup WNS     85.8 TNS        0.0   hold WNS     32.2 TNS        0.0   (ps)
   func_fast    setup WNS    311.4 TNS        0.0   hold WNS     10.5 TNS        0.0   (ps)
   shift_slow   setup WNS   1028.8 TNS        0.0   hold WNS     23.2 TNS        0.0   (ps)
   shift_fast   setup WNS   1121.1 TNS        0.0   hold WNS      8.7 TNS        0.0   (ps)
   FLAT TIMING PASS

The table gives the worst pin of each interface against its budget. Setup margin is the budget less the
delay used outside the pin, hold margin the shortest delay outside less the -50 ps that the partition's
constraints allow. The spine interface is ``slot_start``, ``weight_output``, ``weight_value``,
``match_valid``, ``match_output``, ``pll_settings_valid`` and ``pll_settings``.

.. list-table:: Worst partition pin of each interface (ps)
   :header-rows: 1

   * - Interface
     - Session
     - Worst setup pin
     - Used of budget
     - Setup margin
     - Hold margin
   * - Request
     - func SS
     - ``u_sched_2/req_data[75]``
     - 673.1 of 700
     - 26.9
     - 32.9
   * - Request
     - func FF
     - ``u_sched_2/req_data[75]``
     - 640.2 of 700
     - 59.8
     - 38.4
   * - Request
     - shift SS / FF
     - ``u_sched_2/req_data[75]``
     - 3,084.2 / 3,045.5 of 3,400
     - 315.8 / 354.5
     - 21.8 / 33.1
   * - Grant
     - func SS
     - ``u_sched_5/grant_valid[0]``
     - 625.7 of 700
     - 74.3
     - 105.4
   * - Grant
     - func FF
     - ``u_sched_5/grant_valid[0]``
     - 611.4 of 700
     - 88.6
     - 74.4
   * - Grant
     - shift SS / FF
     - ``u_sched_5/grant_valid[0]``
     - 3,014.7 / 3,006.0 of 3,400
     - 385.3 / 394.0
     - 116.4 / 79.7
   * - Spine
     - func SS
     - ``u_sched_0/weight_output[2]``
     - 490.3 of 540
     - 49.7
     - 53.9
   * - Spine
     - func FF
     - ``u_sched_0/weight_output[2]``
     - 235.1 of 540
     - 304.9
     - 41.2
   * - Spine
     - shift SS / FF
     - ``u_sched_0/weight_output[2]``
     - 501.4 / 240.5 of 3,400
     - 2,898.6 / 3,159.5
     - 65.0 / 46.5
   * - Scan
     - func SS
     - ``u_sched_4/scan_in[0]``
     - 792.9 of 840
     - 47.1
     - 70.0
   * - Scan
     - func FF
     - ``u_sched_4/scan_in[0]``
     - 720.3 of 840
     - 119.7
     - 59.8
   * - Scan
     - shift SS / FF
     - ``u_sched_4/scan_in[0]``
     - 3,204.0 / 3,125.6 of 3,400
     - 196.0 / 274.4
     - 59.0 / 54.5
   * - Reset
     - func SS
     - ``u_sched_2/rst_n``
     - 209.6 of 540
     - 330.4
     - 119.4
   * - Reset
     - func FF
     - ``u_sched_2/rst_n``
     - 102.8 of 540
     - 437.2
     - 79.5
   * - Reset
     - shift SS / FF
     - ``u_sched_2/rst_n``
     - 220.6 / 108.2 of 3,400
     - 3,179.4 / 3,291.8
     - 108.4 / 74.2

The narrowest setup margin is a request pin of ``u_sched_2`` at SS in ``func``, 26.9 ps. The narrowest hold
margin is 21.8 ps on the same interface in ``shift`` at SS. The hold margin is taken per pin group, so the
worst hold pin of an interface need not be the pin named.

PLL in the routed top
---------------------

The top floorplan check ran on the final DEF and read every signal wire. Its damaged copy, with an M4 wire
drawn across the PLL, failed as it must:

.. code-block:: text

   check: 208329 signal wire shapes read, 0 over the PLL
   check_top_floorplan: pass
   FAIL 1 signal shapes over the PLL: {damaged_over_pll on M4}

The same check finds no cell and no row in the 4 um halo, routing blockages on M1 to M7 over the PLL, no VDD
or VSS strap below M8 over it, ``VDD_PLL`` straps on M8 and M9 over it, and the two ``VDD_PLL`` bumps in the
PLL's row 10 um outside its edges.

Static IR drop of the ``VDD_PLL`` rail, fed from the 120 points under its two bump pads, with the PLL's
3 mW entered in the sign-off configuration (an estimate from the data sheet):

.. code-block:: text

   drop/VDD_PLL 0.61129 % (at most 1.6), 4.28 mV at u_pll (136.968, 168.168)

That is within the top's 1.6% share and the rail's 2%.

The 12 control bits are timed against ``ref_clk`` with the views' 100 ps setup and 40 ps hold. The worst of
the 12 in sign-off's timing of ``func``:

.. code-block:: text

   SS  slack max setup 6.019777  u_pll/ctrl[3]  u_pll_control.u_pll_reference.control[3]$_DFFE_PN0P_/QN
   SS  slack min hold  0.078329  u_pll/ctrl[4]  u_pll_control.u_pll_reference.control[4]$_DFFE_PN1P_/QN
   FF  slack max setup 6.155623  u_pll/ctrl[3]  u_pll_control.u_pll_reference.control[3]$_DFFE_PN0P_/QN
   FF  slack min hold  0.012006  u_pll/ctrl[4]  u_pll_control.u_pll_reference.control[4]$_DFFE_PN1P_/QN

A separate OpenSTA session on the same netlist and SPEF shows the views' checks on these paths, within
0.4 ps of sign-off's hold slack at FF:

.. code-block:: text

   -100.0 6342.5   library setup time        (FF, ctrl[3])
     40.0  121.2   library hold time         (FF, ctrl[4])
             12.4   slack (MET)

``lock`` is asynchronous and reaches only the first stage of its synchronizer in the ``ref_clk`` domain.
The crossings check lists it with that scheme:

.. code-block:: text

   func	u_pll.lock	asynchronous	u_pll_control.u_pll_reference.u_lock_sync.meta	ref_clk	synchroniser/u_pll/lock

The PLL's views come from its data sheet, so the control timing, its load and the ``VDD_PLL`` drop are
estimates.

Timing views and hand-off
-------------------------

``make handoff`` wrote 25 files and their manifest. The view check compared each level's SS view with the
routed level's own timing:

.. code-block:: text

   input_scheduler (mode flow): 280 ports, 1116 figures compared (rise and fall apart), largest difference +0.58 ps at grant_data[78] output max fall
   pigfish_arb (mode flow): 3022 ports, 12066 figures compared (rise and fall apart), largest difference +1.26 ps at scan_out[18] output max rise
   view check: PASS
   view check self-test: PASS (the shifted arc of req_valid[1] is reported)

The tolerance is 2 ps. At the top, ``rst_n`` (no arc) and ``scan_clk`` (no register with ``test_mode`` at
0) are listed and not compared. Clock insertion delay itself and the views at TT and FF are not compared.

After R1 the check was extended to the FF views (``--corner ff``) and run on the same layouts, rebuilt from
the same commit:

.. code-block:: text

   input_scheduler (mode flow): 280 ports, 1116 figures compared (rise and fall apart), largest difference +0.34 ps at scan_out[0] output max fall
   pigfish_arb (mode flow): 3022 ports, 12066 figures compared (rise and fall apart), largest difference +0.71 ps at bus_out[133] output max fall
   view check: PASS (build/view_check/ff/report.txt)

Not run
-------

Timing of a capture cycle is not constrained or checked. The hand-off GDS holds the memories and the PLL as
empty cells. The release bars were applied once, on this commit, and the partition's mutant score fails
them.
