pigfish-arb release notes
=========================

These notes give each release of pigfish-arb, newest first: what it changed and why, its commit and the runs
that made its figures, the verdicts of the sign-off command, its targets, and what stayed open. Each run named
here is a row of the run table in ``runs/``, most with a record of their own, and each item still open is a
row of ``signoff/pending``.
Revision B0 is the design of record, from release 1.6 with the corrected PLL control path. The partition's surviving mutants are the same few kinds
in revision A, the 112G grade, revision B0 and the compact derivative, and they are judged once, in section
Surviving partition mutants.

Release 1.6: the PLL control path
---------------------------------

Release 1.6 mends the PLL control path of revision B0 and of the compact derivative, which is built from
B0's sources (specification, section Revision B0). Both are laid out again in full by the flow and signed
off at both levels. Function, ports, clocks, outlines and timing targets are those of releases 1.4 and 1.5.

- The core side raises the settings toggle five core cycles after it freezes the settings word, at the edge
  at which the scheduling reset reaches the last scheduling flop. With the toggle raised at the freeze, the
  reference side could load the control register inside cycle t + 8 of a word accepted in cycle t at every
  setting below 390.6 MHz, and the PLL clock could change under the grants of that cycle.
- The PLL control register returns to 85/16 at the third or fourth ``ref_clk`` edge after ``rst_n`` falls,
  from a two-flop synchroniser of the reset, so its pins change only on a ``ref_clk`` edge and after
  ``req_flush`` has risen. With the asynchronous reset, a fall of ``rst_n`` within the PLL's 140 ps setup and
  hold window could give the PLL a mix of two words.
- The top's constraints bound the wire from ``u_pll/lock`` to its synchroniser in every mode, from a clock
  of its own on the pin (``pll_lock``), and the top's placement check no longer expects the lock pin's
  warning or an unconstrained synchroniser input. The released bound started at a pin to which the PLL's
  view gives no arc, so it applied to no path.

The fixes are patches in ``eco/pll_control`` to the RTL, the testbench and the PLL model, applied with
ECO 1's to the copies of B0's and the derivative's sources, and the bench has two runs that fail without
them (``settings_order`` and ``rst_n_phase``, review rows K-1 to K-3). Releases 1.0 to 1.5 carry all three
faults: revision A (1.0, 1.1), ECO 1 (1.2, 1.2.1), the 112G grade (1.3), revision B0 (1.4) and the compact
derivative (1.5). Their sources and constraints stay as released.

Release 1.6 is the design of commit 85ce6ea, which run R11 built from a clean checkout with ``make
b0-signoff`` and ``make compact-signoff`` side by side, the sign-off command recording its figures, then
signed off with the release bars. The figures below are those of run R11. The partitions' layouts come out
byte for byte as in run R9 (releases 1.4 and 1.5), and their figures are unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` (run R11, figures recorded)
     - ``signoff run --release`` (run R11)
   * - ``input_scheduler_b0``
     - **SIGNOFF PASS**, 28 checks passed
     - **SIGNOFF PASS**, 29 checks passed
   * - ``pigfish_arb_b0``
     - **SIGNOFF PASS**, 29 checks passed
     - **SIGNOFF PASS**, 30 checks passed
   * - ``input_scheduler_compact``
     - **SIGNOFF PASS**, 28 checks passed
     - **SIGNOFF PASS**, 29 checks passed
   * - ``pigfish_arb_compact``
     - **SIGNOFF PASS**, 29 checks passed
     - **SIGNOFF PASS**, 30 checks passed

.. list-table:: The tops of release 1.6 against their targets (run R11)
   :header-rows: 1

   * - Target
     - Revision B0
     - Compact derivative
   * - 1.205 ns at SS, 5% OCV, 36 ps setup uncertainty, every mode
     - +70.6 ps (``scan_in[2]``)
     - +54.4 ps (``req_data[242]``)
   * - hold at FF, 8 ps uncertainty, every mode
     - +20.3 ps (north bus station)
     - +22.6 ps (north bus station)
   * - PLL lock wire, one core period in every mode; control pins against the PLL's view
     - +1,179.5 ps; pins setup +5,992 ps, hold +26.6 ps at FF
     - +1,179.0 ps; pins setup +6,004 ps, hold +24.9 ps at FF
   * - ``scan_en`` in ``shift``, flat, to 19,746 select pins and 192 clock-gate test inputs
     - setup over 6.4 ns; hold 21.7 ps and 93.9 ps at FF
     - setup over 6.3 ns; hold 24.9 ps and 85.2 ps at FF
   * - flat timing in every mode at SS and FF; every partition pin within its budget
     - setup +44.4 ps, hold +10.4 ps; narrowest pin 518.3 of 540 ps, ``scan_en`` 3,226.5 of 3,400 ps
     - setup +44.6 ps, hold +8.6 ps; narrowest pin 676.4 of 700 ps, ``scan_en`` 3,260.8 of 3,400 ps
   * - die area at most 94,000 and 87,000 um2
     - 273.94 x 342.36 um, 93,787 um2
     - 266.17 x 325.08 um, 86,525 um2
   * - clock skew at most 30 ps; partitions within 30 ps of the spine
     - 21.1 ps; partitions at worst +10.4 ps at SS and -12.4 ps at FF
     - 26.1 ps; partitions at worst +12.0 ps at SS and -8.4 ps at FF
   * - static IR drop at most 1.6%
     - VDD 1.29%, VSS 1.44%, ``VDD_PLL`` 0.61%
     - VDD 1.32%, VSS 1.40%, ``VDD_PLL`` 0.61%
   * - SLVT at most 35% of cells
     - 2.9% (block 2.6%)
     - 1.9% (block 3.1%)
   * - 36 scan chains, the longest within 10% of the mean
     - 572 flops, 4.3% over the mean
     - 572 flops, 4.3% over the mean
   * - timing views within 2 ps at SS, TT and FF
     - 1.18, 0.82 and 0.67 ps
     - 1.11, 0.68 and 0.62 ps
   * - power at TT on the bench's workload
     - 266.3 mW
     - 266.2 mW
   * - four-state power-up, 72 random starts, scan shift and capture (3,971 bits), PLL keep-out, 19 own
       targets, PLL control tests and their self-test
     - pass
     - pass; the derivative's own first-route overflow check fails as before (row ``compact_routability``)

Open for release 1.6: the compact partition's first-route overflow (row ``compact_routability``), unchanged,
since its layout is that of release 1.5. Nothing else of the sign-off command or the own checks.

The weaknesses stay listed, with this run's figures: the narrowest partition pins in flat timing use
518.3 of 540 ps in B0 (``u_sched_0/weight_output[2]``) and 676.4 of 700 ps in the derivative
(``u_sched_1/req_data[10]``), and the grid-stage drop leaves out the spine's cells, about 7.4 mW of the
derivative's 266.2 mW.

Release 1.5: the compact derivative
-----------------------------------

.. image:: layout_compact.png
   :alt: routed top level of the compact derivative: the same plan as B0 in a 266 x 325 um die
   :width: 300

The compact derivative is revision B0's design, its function, clocks, modes, ports, memories, PLL and
timing targets, laid out again in a smaller outline for the fabric-element derivative with a smaller package
(specification, section The compact derivative). Its sources and constraints are B0's; area is recovered by
physical means only. The top's outline is set by the package's 50 um bump lattice: six bump columns need a die
at least 266 um wide with the PLL on its centre line, and 4:5 then needs 324.5 um of height, which keeps
B0's 42 bump sites. The partition is sized from B0's routed area to fit it. Revision B0 stays the design of
record and the design that meets the requirements' 53% partition utilization; the derivative's partition is
about 60% utilized by intent, because its outline is what the smaller package leaves, and its own target is
60% within a point. ``make compact-signoff`` builds it in ``build/compact`` and signs it off; ``make handoff``
writes its views to ``build/handoff/compact/``.

Release 1.5 is the design of commit c44d939, which run R9 rebuilt and signed off from a clean checkout
beside every released design; the commits after it change documents, run records, ``signoff/pending`` and
the grid-stage check (which now also counts the bump sites; run on the same layouts in the working tree). The
figures below are those of run C2 (``runs/``), whose figures the sign-off command recorded (commit
ceb72d4), on the layouts of the flow at commit 54df97e; run R9 rebuilt those layouts byte for byte and
signed them off with the recorded figures compared.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` (``make signoff`` in run R9)
     - ``signoff run --release`` (``make release`` in run R9)
   * - ``input_scheduler_compact``
     - **SIGNOFF PASS**, 29 checks passed
     - **SIGNOFF PASS**, 29 checks passed
   * - ``pigfish_arb_compact``
     - **SIGNOFF PASS**, 30 checks passed
     - **SIGNOFF PASS**, 30 checks passed

.. list-table:: The compact derivative against its targets (run C2)
   :header-rows: 1

   * - Target
     - Partition
     - Top
   * - 830.078 MHz (1.205 ns) at SS 0.63 V 100 C, 5% OCV, 36 ps setup uncertainty, every mode
     - +15.0 ps (``req_data[114]``)
     - +59.4 ps (``req_data[242]``)
   * - hold at FF, 8 ps uncertainty, every mode
     - +4.9 ps (``scan_en`` to a select pin in ``shift``); +8.2 ps in ``func``
     - +18.7 ps (``bus_in[452]`` in ``shift`` and ``capture``)
   * - ``scan_en`` timed in ``shift`` to every select pin and clock-gate test input (flat, both levels)
     - 19,746 select pins and 192 test inputs timed at SS and FF
     - setup over 6.38 ns; hold 16.5 ps (select pin) and 82.2 ps (test input) at FF
   * - port budgets as B0's; every partition pin within its budget in flat timing
     - narrowest ``u_sched_1/weight_output[2]``, 531.2 of 540 ps at SS
     - met (sign-off); flat setup +51.8 ps, hold +8.6 ps
   * - die area at most 7,300 um2 (partition) and 87,000 um2 (top)
     - 98.064 x 74.25 um, 7,281 um2
     - 266.166 x 325.080 um, 86,525 um2, aspect 0.819, channels 6 um, 42 bump sites
   * - partition utilization: the requirements' 53% within a point
     - **not held**: 59.2%, by intent (the derivative's outline); B0 holds 53.7%
     -
   * - the derivative's own utilization target, 60% within a point
     - 59.2% (cells and taps fill 60.2% of the rows, against 49.9% in B0)
     -
   * - routability against B0's partition: first-route and after-repair overflow no worse, no edge over
       capacity, no detailed-route violation
     - **first routes not met**: 9,622 tracks against 8,319; after repair 143 against 228; no edge over
       capacity; detailed route clean
     - detailed route clean
   * - SLVT at most 35% of cells
     - 3.2%
     - 3.0% (block 3.2%)
   * - clock skew at most 30 ps at each level; partitions within 30 ps of the spine
     - 28.4 ps
     - 23.4 ps; partitions -0.5 to +15.9 ps at SS, -11.6 to -5.6 ps at FF
   * - static IR drop, 0.4% at the partition and 1.6% at the top (estimate)
     - VDD 0.19%, VSS 0.17%
     - VDD 1.32%, VSS 1.40%, VDD_PLL 0.61%; on the grid stage before placement 0.88 / 1.20 / 0.28%
   * - 36 scan chains, the longest within 10% of the mean
     - 571 and 572 flops
     - longest 572, 4.3% over the mean of 548.5
   * - power at TT on the bench's workload
     - 31.97 mW
     - 266.4 mW
   * - throughput 16 grants per slot; coverage 90%
     - 16 grants per slot; 100% of lines and branches
     - 100%
   * - mutants 85% of 30, 70% of 20 in control logic
     - 86.7%, 90%; survivors as B0's (section Surviving partition mutants)
     - 96.7%, 95%
   * - four-state power-up, 72 random-start runs, scan shift and capture, view check at SS, TT and FF, PLL
       keep-out, 19 own targets
     - pass
     - pass

Closed for the derivative: both levels SIGNOFF PASS, both die-area goals, timing in every mode at SS and FF
at both levels and flat, IR, skew and balance, scan, and every own check but one.

Open for the derivative:

- The overflow of the first global routes of its partition, 9,622 tracks against B0's 8,319, misses the
  routability criterion (review row C-2). 81% of it lies over the register-file column, which blocks M2 to
  M4 across 50 um of a core 3.9 um narrower and 4.3 um lower than B0's; the router clears it (23 tracks
  left, none over the real capacity) and the detailed route is clean. The plan's fallback, four more rows at
  a time up to an aspect of 0.78, did not bring it to B0's figure at 271, 275 or 279 rows and would have cost
  the partition's area goal at the first step (run C1). The derivative keeps the planned outline. The
  partition's spine-edge pins all lie beside that column; a trial with them below it gave 8,781 tracks,
  still above B0's, and would change the released pin plan, so it was not taken (run C1).

``make signoff`` (run R9, 1 h 38 min with five designs side by side) rebuilt revision A, ECO 1, the grade
and B0 byte for byte as released and gave their release verdicts (as in run R8), and the derivative's:

.. code-block:: text

   SIGNOFF PASS input_scheduler_compact: 29 passed
   SIGNOFF PASS pigfish_arb_compact: 30 passed
   own checks: compact: failed: routability

``make release`` in run R9 (1 h 22 min, ten configurations) gave SIGNOFF PASS for both levels of the
derivative and of B0 and for ECO 1's partition, and FAIL for the other five on their listed open items alone,
as in run R8.

Weaknesses found and listed: the top's layout flow does not hold the partition pins to their budgets, which
flat timing checks after routing: the derivative's ``u_sched_1/weight_output[2]`` uses 531.2 of its 540 ps,
through a chain of ``INVx1`` cells that the top's repair leaves alone because the whole path has 306 ps to
spare (run C2). The grid-stage drop leaves the spine's unplaced cells out, about 7.6 mW of the top's
266.4 mW (the top's power less eight partitions at 31.97 mW and the PLL's 3 mW, run C2).

Release 1.4: revision B0
-------------------------

Revision B0 is the design of release 1.2.1 (ECO 1's buffer limit per port) built in full from RTL to GDS by
the flow, with no hand edit and no functional ECO stage, in the released outline with the released pins,
memories, PLL, power grid and layers (specification, section Revision B0). Its sources are the released RTL,
reference model and testbench with ECO 1's patches, applied to a copy under ``build/b0``. Its constraints
are the released ones with one fix: ``shift`` leaves ``scan_en`` free with ``test_mode`` high, so that its
paths to every scan-flop select pin and every clock gate's test input are timed against ``scan_clk`` at SS
and FF, at both levels and in flat timing; the top's layout flow times ``scan_en`` like the scan pins, in
place of revision A's eight-cycle exception, which had let its tree overrun a partition's shift budget by
143 ps (run B1). ``make b0-signoff`` builds B0 and signs it off; ``make handoff`` hands it over.

Release 1.4 is the design of commit 4b711cf, which run R8 rebuilt and signed off from a clean checkout;
the commits after it change only documents and run records. The figures below are those of run B3
(``runs/``), whose figures the sign-off command recorded (commit 050a862); the layouts are those of the flow at commit a68be83. Run R8, ``make signoff`` in a clean checkout
of commit 4b711cf, rebuilt B0's layouts byte for byte and signed them off with the recorded figures
compared, beside revision A, ECO 1 and the grade, each of which came out byte for byte as released.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` (run R8)
     - ``signoff run --release`` (``make release`` in run R8)
   * - ``input_scheduler_b0``
     - **SIGNOFF PASS**, 29 checks passed
     - **SIGNOFF PASS**, 29 checks passed
   * - ``pigfish_arb_b0``
     - **SIGNOFF PASS**, 30 checks passed
     - **SIGNOFF PASS**, 30 checks passed

.. list-table:: Revision B0 against its targets (run B3)
   :header-rows: 1

   * - Target
     - Partition
     - Top
   * - 830.078 MHz (1.205 ns) at SS 0.63 V 100 C, 5% OCV, 36 ps setup uncertainty, every mode
     - +22.5 ps (``scan_in[0]``)
     - +49.0 ps (``req_valid[0]``)
   * - hold at FF, 8 ps uncertainty, every mode
     - +7.3 ps (``scan_en`` to a select pin in ``shift``); +9.9 ps in ``func``
     - +20.5 ps (``bus_in[84]`` in ``shift`` and ``capture``)
   * - ``scan_en`` timed in ``shift`` to every select pin and clock-gate test input (flat, both levels)
     - 19,746 select pins and 192 test inputs timed at SS and FF
     - setup over 6.4 ns; hold 13.0 ps (select pin) and 74.0 ps (test input) at FF
   * - port budgets: request and grant 600 ps, bus 540 ps, scan 600 ps at the top; 700, 840 and 540 ps
       at the partition; 3 ns and 3.4 ns in ``shift`` and ``capture``
     - every partition pin within its budget in flat timing; ``scan_en`` up to 3,210.1 ps of 3,400 in
       ``shift``
     - met (sign-off); flat setup +44.4 ps, hold +9.8 ps
   * - outline and die area at most 8,030 and 94,000 um2, as released
     - 101.95 x 78.57 um, 8,010 um2
     - 273.94 x 342.36 um, 93,787 um2; LEF abstracts byte for byte those of release 1.1
   * - partition utilization 53% within a point
     - 53.7%
     -
   * - SLVT at most 35% of cells
     - 2.6%
     - 2.6%
   * - clock skew at most 30 ps at each level; partitions within 30 ps of the spine
     - 21.8 ps
     - 28.7 ps; partitions -4.1 to +5.4 ps at SS, -23.1 to -9.8 ps at FF
   * - static IR drop, 0.4% at the partition and 1.6% at the top (estimate)
     - VDD 0.19%, VSS 0.17%
     - VDD 1.29%, VSS 1.44%, VDD_PLL 0.61%
   * - 36 scan chains, the longest within 10% of the mean
     - 571 and 572 flops
     - longest 572, 4.3% over the mean of 548.5
   * - timing views within 2 ps of the routed levels at SS, TT and FF
     - 1.06 ps
     - 1.44 ps
   * - power at TT on the bench's workload
     - 31.99 mW
     - 266.5 mW
   * - throughput 16 grants per slot; coverage 90%
     - 16 grants per slot; 100% of lines and branches
     - 100%
   * - mutants 85% of 30, 70% of 20 in control logic
     - 86.7%, 90%
     - 96.7%, 95%
   * - four-state power-up, 72 random-start runs, scan shift and capture (3,971 bits), PLL keep-out, 19 own
       targets
     - pass
     - pass

Revision B0 is **signed off** at both levels by the sign-off command, with every own check passing.
The partition's mutant draw is the one over ECO 1's patched RTL. Its survivors, which the bar allows
(26 of 30 and 18 of 20 caught), are judged by analysis of the RTL in section Surviving partition mutants;
none was proved equivalent.

Open for revision B0: nothing of the sign-off command or the own checks.

``make signoff`` now rebuilds and signs off every released design (run R8):

.. code-block:: text

   SIGNOFF OPEN input_scheduler (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN pigfish_arb (not signed off): 29 passed; open: levels
   SIGNOFF PASS input_scheduler_eco1: 30 passed
   SIGNOFF OPEN pigfish_arb_eco1 (not signed off): 30 passed; open: frozen
   SIGNOFF OPEN input_scheduler_112g (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN pigfish_arb_112g (not signed off): 29 passed; open: levels
   SIGNOFF PASS input_scheduler_b0: 29 passed
   SIGNOFF PASS pigfish_arb_b0: 30 passed

Every layout came out byte for byte as released, and every own check passed except ECO 1's listed clock
arrival miss (``signoff/pending``, row ``clock_arrivals``), on which ``make signoff`` exits 1. It took
2 h 11 min with the four designs side by side.

Releases 1.0 to 1.3 hold ``scan_en`` by case analysis in every signed-off mode, so its paths to the select
pins and clock-gate test inputs are timed nowhere in them; their constraints stay as released, and the gap
is listed in ``signoff/pending`` (row ``scan_en_timing``) with what run B1 found on release 1.1's layouts.

Release 1.3: the 112G grade
---------------------------

Release 1.3 is the 112G grade: the design of release 1.2 built again from synthesis to GDS for a core clock
of 878.906 MHz (1.1377 ns), in the released outline with the released pins, memories, PLL and power grid,
so that it drops into the same chip floorplan (specification, section The 112G grade). Its RTL, reference
model, PLL model and testbench are the released ones with ECO 1's patches and one grade patch, which raises
the PLL settings bound to 16N at most 90M, each applied to a copy under ``build/112g`` (``grade/112g``).
``make 112g-signoff`` builds both levels there and signs them off with ``signoff/*_112g.toml`` and the
project's own checks; ``make signoff`` and ``make eco1-signoff`` build their designs as before. Release 1.3
is commit a6b66bd, the design of commit c77b3ce with the figures of run G4 (``runs/``): ``make 112g-signoff
GRADE_SIGNOFF_ARGS=--record`` in a clean checkout of commit c6a25df.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` (run G4)
   * - ``input_scheduler_112g``
     - SIGNOFF OPEN, 27 checks passed, open: mutants
   * - ``pigfish_arb_112g``
     - SIGNOFF OPEN, 28 checks passed, open: levels

The grade is **not signed off**. It meets timing at 1.1377 ns at both levels in every mode and corner, and
passes every other check of the sign-off command and every own check. Open, each in ``signoff/pending``:
the partition's mutant score, 25 of 30 against a bar of 26 (control logic 18 of 20), the same five kinds of
survivor as in the released design, judged unexposable at the block ports (section Surviving partition
mutants) and named in the row; and the top's levels check, which follows the partition. The grade's
testbench is the locked released one with the grade's settings cases, so the survivors stand as in the
released design. Run G4 did not apply the release bars. ``make release`` in runs R8 and R9 did, and the
grade fails them on the same two items alone.

.. list-table:: The grade's targets against the 830 MHz design
   :header-rows: 1

   * - Target
     - 830 MHz, release 1.2.1 (run E2)
     - 112G grade (run G4)
   * - core clock at SS 0.63 V 100 C, 5% OCV, 36 ps setup uncertainty
     - 830.078 MHz (1.205 ns)
     - 878.906 MHz (1.1377 ns)
   * - setup, partition / top (sign-off, worst of every mode)
     - +15.9 / +75.3 ps
     - +14.4 / +53.4 ps
   * - hold at FF, 8 ps uncertainty, partition / top
     - +10.6 / +10.3 ps
     - +12.9 / +19.5 ps
   * - flat timing of both levels in every mode at SS and FF, every partition pin within its budget
     - setup +86.3 ps, hold +5.0 ps
     - setup +25.3 ps, hold +13.5 ps
   * - port budgets: request and grant 600 ps, bus 540 ps, scan pins 840 ps (scan hold 20 ps outside in the
       grade)
     - met
     - met
   * - outline and die area at most 8,030 and 94,000 um2
     - 101.95 x 78.57 and 273.94 x 342.36 um; 8,010 and 93,787 um2
     - the same
   * - partition utilization 53% within a point
     - 53.5%
     - 53.6% (1.8 um2 more cell area)
   * - SLVT at most 35% of cells, partition / top
     - 3.5% / 2.7%
     - 2.3% / 4.0%
   * - clock skew at most 30 ps, partition / top
     - 16.8 / 26.9 ps
     - 26.7 / 26.2 ps
   * - partitions' registers within 30 ps of the spine's, SS / FF
     - +15.5 / -12.6 ps
     - +22.0 / -15.3 ps
   * - static IR drop, partition VDD / VSS (0.4%)
     - 0.12% / 0.17%
     - 0.16% / 0.18%
   * - static IR drop, top VDD / VSS / VDD_PLL (1.6%)
     - 1.29% / 1.44% / 0.61%
     - 1.34% / 1.50% / 0.61%
   * - 36 scan chains, the longest within 10% of the mean
     - 589 flops, 7.4% over
     - 572 flops, 4.3% over
   * - timing views within 2 ps of the routed levels at SS, TT and FF
     - 1.37 ps
     - 1.64 ps
   * - power at TT on the bench's workload, partition / top
     - 32.01 / 266.4 mW
     - 33.25 / 276.7 mW
   * - throughput: 16 grants per slot
     - met
     - met
   * - mutants 85% of 30, partition / top
     - 86.7% / 96.7%
     - **83.3%** / 96.7%
   * - four-state power-up, 72 random-start runs, scan shift and capture, PLL keep-out
     - pass (scan and keep-out run E2; four-state and random starts run R4)
     - pass

The grade's LEF abstracts of both levels are byte for byte the released ones (run G4), and its routed top
is pictured in ``doc/layout_112g.png``. The record of run G4 compares the grade with release 1.2 by slack class, SLVT share, area, skew, IR drop per
rail and power; runs G1 to G3 give the trial at the released settings and the changes that closed it: the
partition's scan pins with a hold budget re-derived from the top's flat timing, ``scan_en`` out of the
layout flow's setup repair, the released partition outline kept as given, 24 ps of hold at the top's last
repair, and the partitions' clock pins delayed to the grade partition's own insertion of 207 ps.

Release 1.2.1
-------------

Release 1.2.1 rebalances the clock of ECO 1's new registers, so that the ECO keeps the released clock
arrivals and timing margins (specification, section ECO 1: buffer limit per port). Its two leaf buffers
hang on one small tap above the released fanout net, whose buffer is sized up in place, and hold repair
keeps the released margin. It changes no RTL and no limit. The own scan capture check now also loads
and compares ECO 1's 24 new registers, and a new own check compares every register's clock arrival with
release 1.1 (``tests/README.rst``). Release 1.2.1 is commit 76f650d, the
design of commit 5114373 with the figures of run E2 (``runs/``): ``make eco1-signoff ECO_SIGNOFF_ARGS=--record``
in a clean checkout of 5114373, then ``signoff run --release`` on both ECO configurations.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` (run E2)
     - ``signoff run --release`` (run E2)
   * - ``input_scheduler_eco1``
     - **SIGNOFF PASS**, 29 checks passed
     - **SIGNOFF PASS**, 30 checks passed
   * - ``pigfish_arb_eco1``
     - SIGNOFF OPEN, 29 checks passed, open: frozen (a fault of the command)
     - SIGNOFF FAIL, 30 checks passed, failed: frozen only

The partition after ECO 1 is **signed off**, with the release bars. The top around it is open only on the
frozen check: the sign-off command (version 1.6d, tried again in this release) refuses a start layout equal
to the final one, and ECO 1 leaves the top's DEF, netlist and parasitics as released, which the own check
``top-as-released`` compares byte for byte in its stead. Its levels check now passes.

.. list-table:: ECO 1 against its targets (run E2)
   :header-rows: 1

   * - Target
     - Measured
   * - ports, pin shapes, pin order and outline of the partition as released
     - unchanged ([frozen] passes)
   * - the top's netlist, placement and wiring as released
     - byte for byte equal (own check; the command's [frozen] refuses an identical layout)
   * - no released cell moved
     - 0 moved
   * - cells added at most 370, removed at most 50, resized at most 10
     - 337 added (283 gates, 24 scan flops, a clock tap, 2 leaf buffers and 27 repair buffers), 41 removed,
       1 resized (the fanout buffer of the tap's net)
   * - nets rerouted at most 800
     - 704
   * - released setup and hold margins kept, +15.8 and +10.3 ps
     - +15.9 ps (``scan_in[3]``, +14.5 ps in release 1.2), +10.6 ps; the top +75.3 and +10.3 ps
   * - every released register's clock arrival within 0.5 ps of release 1.1 at SS, TT and FF, the mean
       within 0.1 ps, the same reference register (own check)
     - **missed**: 715 of 2,268 registers over 0.5 ps at SS, worst +3.19 ps; mean +0.11, +0.17 and +0.21 ps
       at SS, TT and FF; the reference register changes at every corner; the new sinks inside the released
       spread. Release 1.2 was worst +8.5 ps, mean +1.13 ps at SS
   * - the ECO'd netlist equal to the synthesized patched RTL
     - passes (sign-off equivalence)
   * - bench, coverage and mutants on the patched RTL
     - bench and coverage pass, mutants 86.7% and 90%
   * - own checks on the ECO'd design: scan shift and capture, flat timing in every mode, view check at SS,
       TT and FF, floorplan and targets
     - all pass (36 chains, 3,971 capture bits with the 24 new registers, flat setup +86.3 ps and hold
       +5.0 ps, views within 1.37 ps of the routed levels, 19 of 19 targets)

The clock arrival check is a listed miss (``signoff/pending``, row ``clock_arrivals``): the ECO's new wires
couple onto the released clock wires of port 0's intake (0.3 to 1.1 fF), which the tap and the larger
fanout buffer cannot take back, and the registers nearest the mean lie within 0.005 ps of each other, so any
shift of the mean changes that register. The sign-off command's own slack, port skew and goal checks pass
on this layout. ``make signoff`` still rebuilds the released design: in the same session a clean checkout
of release 1.1 (commit 84cf88a) and run E2 gave byte-identical DEF, netlist and parasitics at both levels,
and GDS files equal apart from their dates. Run R6, ``make signoff`` in a clean checkout of commit 76d4039
after both releases, rebuilt those layouts byte for byte again and gave the verdicts of release 1.1 at both
levels with every own check passing.

Release 1.2
-----------

Release 1.2 adds ECO 1, a buffer limit per port set in-band by a configuration word (interface document,
sections Requests and Ready and flush), made as an ECO on the routed partition of release 1.1. The released
design stays as it is and still builds: ``make signoff`` rebuilds and signs off release 1.1, and ``make
eco1-signoff`` builds it, applies the ECO (``eco/buffer_limit``, ``flow/eco``) and signs off the result with
its own configurations (``signoff/*_eco1.toml``). Release 1.2 is commit 3461457, the design of commit 3413dac
with the figures that its run recorded. The figures below come from run E1, ``make eco1-signoff`` in a clean
checkout of commit 3413dac. Beside it, run R5, ``make signoff`` in a clean checkout of commit 63b543d, rebuilt
the released design with both layouts byte for byte as in release 1.1 and gave the verdicts of release 1.1.
Neither design is **signed off**:

.. list-table::
   :header-rows: 1

   * - Level
     - Released design (run R5)
     - After ECO 1 (run E1)
   * - ``input_scheduler``
     - SIGNOFF OPEN, 28 checks passed, open: mutants
     - SIGNOFF OPEN, 28 checks passed, open: goals (setup)
   * - ``pigfish_arb``
     - SIGNOFF OPEN, 29 checks passed, open: levels
     - SIGNOFF OPEN, 28 checks passed, open: frozen (a fault of the command), levels

The partition after the ECO misses one of the ECO's own targets. Its setup slack is +14.5 ps against the
released +15.8 ps, on a released path from ``scan_in[3]`` whose budget counts from the register nearest the
mean clock arrival, which the new registers' clock pins moved by 1.1 ps. Its mutants pass (26 of 30, control
18 of 20), every mutant in the ECO's logic caught. At the top the sign-off command refuses to compare a layout
with an identical start, so the frozen check is open with a reason that starts with 'tool:', and a byte
comparison of the top's DEF, netlist and parasitics with the release's stands in. The top's levels check
follows the partition.

.. list-table:: ECO 1 against its targets (run E1)
   :header-rows: 1

   * - Target
     - Measured
   * - ports, pin shapes, pin order and outline of the partition as released
     - unchanged ([frozen] passes)
   * - the top's netlist, placement and wiring as released
     - byte for byte equal (own check; the command's [frozen] refuses an identical layout)
   * - no released cell moved
     - 0 moved
   * - cells added at most 370, removed at most 50, resized at most 10
     - 353 added (283 gates, 24 scan flops, 2 leaf buffers, 44 repair buffers), 41 removed, 3 resized
   * - nets rerouted at most 800
     - 743
   * - released setup and hold margins kept, +15.8 and +10.3 ps
     - **+14.5 ps**, +10.5 ps; the top +75.3 and +10.3 ps
   * - the request valid pins to the ready registers, one AND-OR from the pins
     - +109.3 and +113.1 ps at SS, from +68.7 and +57.9 ps before the ECO
   * - new flops on a chain near the intake, not at an end; chains within 10% of their mean
     - chain 2 of each partition, after the port 0 request register, 589 flops, 7.4% over the mean
   * - the ECO'd netlist equal to the synthesized patched RTL
     - 2,286 registers and 123 outputs proved equal
   * - bench, coverage and mutants on the patched RTL
     - 12 runs pass, 100% of lines and branches, mutants 86.7% and 90%
   * - own checks on the ECO'd design: scan shift and capture, flat timing in every mode, view check at SS,
       TT and FF, floorplan and targets
     - all pass (36 chains, 3,779 capture bits, flat setup +84.2 ps and hold +5.9 ps, views within 1.32 ps of
       the routed levels, 19 of 19 targets)

Release 1.1
-----------

Release 1.1 is commit 84cf88a. It adds the scan ``capture`` mode to release 1.0 (commit 5216188, run R2):
constraints and sign-off modes at both levels, capture timed at SS, TT and FF and flat across the levels, a
capture cycle in the own scan simulation, and the timing views checked at TT as well. It changes no RTL and
no layout. Its figures come from the release run R4 (``runs/``): ``make signoff`` in a clean checkout of that
commit, then ``make release``. Both levels were built at full size to GDS, eight partitions of 101.952 x
78.570 um with 48 memories, the PLL and the spine in 273.942 x 342.360 um. The final layouts came out byte for
byte equal to those of runs S5 (partition) and T12 (top), and so to those of release 1.0. The routed top is
pictured in ``doc/layout.png`` (``make layout-picture``).

The block is **not signed off**. The sign-off command gave:

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run``
     - ``signoff run --release``
   * - ``input_scheduler``
     - SIGNOFF OPEN, 28 checks passed, open: mutants
     - SIGNOFF FAIL, failed: mutants
   * - ``pigfish_arb``
     - SIGNOFF OPEN, 29 checks passed, open: levels
     - SIGNOFF FAIL, failed: levels

What is open, each with its reason in ``signoff/pending``:

- Mutants at the partition: 25 of 30 caught against a bar of 26 (control logic 18 of 20, bar 14). The five
  survivors are judged unexposable at the block ports by analysis of the RTL (section Surviving partition
  mutants): each changes only an internal choice that the specification leaves free (Deadline rules). The sign-off command's proof left
  each of them undecided, so they count as survivors, not as proved equivalent. The ``offsets`` run written
  against them caught two other faults that no run caught before.
- The top's levels check follows the partition's verdict. Every other check of the top passes.

Every own check passed in R4: four-state power-up, 72 gate-level runs from random starts, scan shift through
all 36 chains and a capture cycle of the routed top, flat timing of both levels in all three modes, the
timing views against the routed levels at SS, TT and FF, the PLL's keep-out on the routed layout, and all 19
targets. Closed at both levels by the sign-off command: timing in ``func``, ``shift`` and ``capture`` at SS,
TT and FF with extracted parasitics, electrical limits, clocks, constraints and
exceptions, equivalence and the RTL check, crossings, structure, LVS, DRC, routing, placement, grid, power
and static IR drop, gate-level simulation, coverage, the bench with the throughput goal, and the die-area
goals. The RTL is frozen at commit 05ca51c, apart from the assertion guard of commit 76d68ee, which changes
no logic. The record of R2 holds the evidence of the exit criteria on the same layouts: the worst partition
pin of each interface against its budget in flat timing, the PLL in the routed top (keep-out, ``VDD_PLL``
drop, control-pin slack and the lock synchronizer), and the timing views against the routed levels. The
record of R4 adds ``capture``.

Targets of revision A
~~~~~~~~~~~~~~~~~~~~~

Every figure is from the release run R4 unless the last column names another run. Figures that rest on the
memories' typical-only views (timing through the memories at SS and FF, memory power, IR drop near the
memories) and on the PLL's data-sheet views are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Partition
     - Top
     - Run
   * - 830 MHz (1.205 ns) at SS 0.63 V 100 C, 5% OCV, 36 ps setup uncertainty
     - +15.8 ps (a scan pin at its 840 ps budget; +60.9 ps without)
     - +75.3 ps
     - R4
   * - hold at FF, 8 ps uncertainty
     - +10.3 ps
     - +10.3 ps
     - R4
   * - scan shift at 100 MHz from a test pin, PLL bypassed
     - met, 4 chains of 565 and 566
     - met, 36 chains through the flat top
     - R4, own scan check
   * - scan capture at 100 MHz, gates on their own enables
     - setup +6,155.9 ps, hold +10.3 ps
     - setup +1,029.5 ps, hold +10.3 ps; capture cycle of the flat top, 3,779 bits
     - R4, own scan check
   * - 36 scan chains, the longest within 10% of the mean
     - 565 to 566 flops
     - longest 566 flops, 4.2% over the mean of 543.2
     - R4, own check
   * - request and grant budgets 600 ps, bus 540 ps
     - 700, 840 (scan) and 540 ps at its pins, derived
     - met against the mean clock arrival
     - R4
   * - partition budgets against flat timing of both levels, all three modes, SS and FF
     - every pin within its budget, narrowest 26.8 ps at a request pin, scan pins up to 793.0 ps of 840
     - flat setup +85.7 ps, hold +4.6 ps (at the top's ``bus_in`` in ``shift`` and ``capture``)
     - R4, own flat timing
   * - outline about 4:5, two columns of four partitions
     -
     - 273.94 x 342.36 um (0.80)
     - R4, own check
   * - die area at most 8,030 and 94,000 um2
     - 8,010 um2
     - 93,787 um2
     - R4
   * - partition utilization 53%
     - 53.1%
     -
     - R4, own check
   * - channels at most 12 um
     -
     - 6 um
     - R4, own check
   * - layers: partitions up to M5, top up to M7, M8 and M9 for power
     - met
     - met
     - R4
   * - SLVT at most 35% of cells
     - 3.6%
     - 2.7%
     - R4, own check
   * - static IR drop at most 2% per rail, shared 0.4% and 1.6% (estimate)
     - VDD 0.12%, VSS 0.17%
     - VDD 1.28%, VSS 1.44%, VDD_PLL 0.61%, VDD at the matcher 0.67%
     - R4
   * - clock skew at most 30 ps (both trees)
     - 17.0 ps
     - 26.9 ps, after the leaf-buffer ECO of run T12 (30.2 ps before)
     - R4, own check
   * - PLL halo 4 um, no signal or core strap below M8 over it
     -
     - met on the routed layout, 208,329 signal wire shapes read
     - R4, own floorplan check
   * - control pins of the PLL, 100 ps setup and 40 ps hold to ``ref_clk`` (estimate)
     -
     - setup +6.02 ns at SS, hold +12.0 ps at FF
     - R4
   * - timing views agree with the routed levels at SS, TT and FF within 2 ps
     - largest difference 0.58 ps (TT 0.57 ps, FF 0.34 ps)
     - largest difference 1.26 ps (TT 0.81 ps, FF 0.71 ps)
     - R4, own view check
   * - throughput: one complete matching per slot
     - 16 grants per slot
     -
     - R4, bench workload
   * - grant within 28 cycles of the slot boundary
     - every grant at cycle 28, checked on each grant
     -
     - R4, bench
   * - cells: partition 22,000, spine 13,000 (plan estimates)
     - 14,135 placed (11,310 in synthesis)
     - 9,423 placed (4,390 logic cells in synthesis)
     - R4
   * - coverage 90% of lines and branches
     - 100%
     - 100%
     - R4
   * - mutants 85% of 30, 70% of 20 in control logic
     - **83.3%**, 90%
     - 96.7%, 95%
     - R4
   * - gate-level simulation of the routed top from five random starts and all ones
     -
     - 72 of 72 runs pass
     - R4, own random-start check

Release 1.0
-----------

Release 1.0 is commit 5216188, the first release: revision A, both levels built at full size from synthesis
to GDS, eight partitions of 101.952 x 78.570 um with 48 memories, and the PLL and the spine in 273.942 x
342.360 um. Its release run R2 is ``make signoff`` in a clean checkout of that commit, then ``make release``
at both levels on the layouts that it built. The build took 3 minutes to GDS and the whole run 51 minutes
on 15 cores, and ``make release`` ran both levels side by side in 29 minutes. The partition's final DEF came
out byte for byte equal to that of run S5 and the top's to that of run T12. R2 replaced the first release
run R1 (commit 5d92e5d), because the leaf-buffer ECO of run T12 that followed R1 brought the top's clock
skew from 30.2 to 26.9 ps and so met its target.

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` (run R2)
     - ``signoff run --release`` (run R2)
   * - ``input_scheduler``
     - SIGNOFF OPEN, 28 checks passed, open: mutants
     - SIGNOFF FAIL, failed: mutants (25 of 30 caught against 26)
   * - ``pigfish_arb``
     - SIGNOFF OPEN, 29 checks passed, open: levels
     - SIGNOFF FAIL, failed: levels

The block was **not signed off**. Nothing else failed at either level, and the top's levels check failed
only because the partition's run was not a pass. Every own check passed in R2, all 19 targets among them.
Release 1.1 changed no layout, so the figures of section Targets of revision A hold for release 1.0 as
well, apart from those of the ``capture`` mode and of the views at TT, which release 1.0 neither
constrained nor checked.

Surviving partition mutants
---------------------------

The sign-off command draws 30 mutants of all the partition's logic and 20 of its control logic. The draw
depends on the RTL, so revision A, the 112G grade and the designs built from ECO 1's patched RTL (ECO 1,
revision B0 and the compact derivative) each have their own draw, but their survivors are the same few
changes. The table gives their draw numbers as the sign-off command's mutant lists of run R9 give them. None
of them was proved equivalent, so each counts as a survivor.

.. list-table::
   :header-rows: 1

   * - Change
     - Revision A (releases 1.0 and 1.1)
     - 112G grade (release 1.3)
     - ECO 1, revision B0 and the compact derivative (releases 1.2.1, 1.4 and 1.5)
   * - the invalid-rank constant becomes 7ffe
     - draw 2
     - draw 4
     - draw 3
   * - bit 7 of the slot time held at 0 in the deadline sweep of class 1
     - draw 4
     - draw 6
     - draw 5
   * - bit 3 of port 1's buffer watermark inverted at its adder
     - draw 7
     - draw 8
     - draw 7
   * - the clock of port 1's class 1 offset gate inverted
     - draw 14
     - draw 14
     - draw 14
   * - the reset value of port 0's registered offset value changed
     - draw 28
     - draw 32
     - not in the draw
   * - port 1's settings request valid held at 1 where the settings word is loaded
     - control draw 91
     - control draw 91
     - control draw 91
   * - the force-on input of port 0's word clock gate held at 0
     - control draw 101
     - control draw 102
     - control draw 102
   * - caught of 30, and of 20 in control logic (bars 26 and 14)
     - 25 and 18
     - 25 and 18
     - 26 and 18

Revision A and the grade miss the bar of 26 by one, and their rows in ``signoff/pending`` name their
survivors. Each survivor is judged by analysis of the RTL as follows.

- The invalid-rank constant 7ffe still ranks above every valid key (3fff at most) and ties only with other
  invalid classes, so every choice is the same.
- Holding bit 7 of the slot time at 0 in the deadline sweep of class 1 leaves a deadline 4,097 to 4,224
  slots behind for at most 160 more slots, and the choice clamps such a key to -4096 in any case.
- Inverting bit 3 of port 1's buffer watermark at its adder hands out all 256 entries in another order. An
  entry's number shows only in the slot in which the age sweep flags it, always before an age of 4,352
  slots, while the flag decides a choice only from 16,384.
- With the clock of port 1's class 1 offset gate inverted, the gate loads the same value at the falling
  edge in cycle 15, and the table is read only at the ends of cycles 4, 5, 9 and 10.
- The reset value of port 0's registered offset value is never written to the table, because the valid
  bit that enables the write is loaded in the same cycle 0 as the value.
- Holding port 1's settings request valid at 1 where the settings word is loaded lets the partition's
  ``pll_settings`` pins take port 1's in-range word in a cycle in which no port has a valid in-range word,
  while ``pll_settings_valid`` stays low. The specification leaves ``pll_settings`` undefined while
  ``pll_settings_valid`` is low (section Deadline rules), and where port 0 has a valid word it still wins
  the load (section PLL settings), so the mutant changes only a value that the specification leaves free.
  The spine reads the word only with its valid bit. A bench that compared ``pll_settings`` in every cycle
  would test what the specification does not define, so the bench stays as it is (review row I-1).
- Holding the force-on input of port 0's word clock gate at 0 leaves the word register uncleared during
  the scheduling reset. The word is decoded only in the cycle after a transfer is accepted, which loads it
  first, so its reset value is never used.
