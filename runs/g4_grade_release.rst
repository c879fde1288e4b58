G4: release run of the 112G grade (release 1.3)
===============================================

``make 112g-signoff GRADE_SIGNOFF_ARGS=--record`` in a clean checkout of commit c6a25df (the design of commit
c77b3ce), with an empty build folder. It differs from run G3 only in the top's clock stage: each partition's
clock pin is delayed to 207 ps below the spine registers' mean, the grade partition's mean insertion, where
G3 used the released 200 ps. The partition's final DEF, netlist and parasitics came out byte for byte
as in G3.

What it read
------------

At the tree stage the pins of ``u_sched_0``, ``u_sched_2``, ``u_sched_4`` and ``u_sched_5`` took one delay
buffer less than in G3:

.. code-block:: text

   u_sched_0/clk: 239.9 -> 325.0 ps with 3 buffers, spine mean 536.0 ps
   u_sched_1/clk: 278.4 -> 344.3 ps with 2 buffers, spine mean 536.0 ps
   u_sched_2/clk: 230.3 -> 319.4 ps with 3 buffers, spine mean 536.0 ps
   u_sched_3/clk: 227.5 -> 339.6 ps with 4 buffers, spine mean 536.0 ps
   u_sched_4/clk: 238.8 -> 321.5 ps with 3 buffers, spine mean 536.0 ps
   u_sched_5/clk: 268.0 -> 324.4 ps with 2 buffers, spine mean 536.0 ps
   u_sched_6/clk: 226.2 -> 336.1 ps with 4 buffers, spine mean 536.0 ps
   u_sched_7/clk: 223.7 -> 334.2 ps with 4 buffers, spine mean 536.0 ps

In flat timing of the routed levels the partitions' registers now lie from -2.7 to +22.0 ps of the spine's
at SS and from -15.3 to +0.3 ps at FF (G3: +8.1 to +33.1 and -2.0 to +9.8). 4.0% of the top's cells are
SLVT, against 12.1% in G3.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN input_scheduler_112g (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN pigfish_arb_112g (not signed off): 28 passed; open: levels
   input_scheduler_112g: die_area_um2=8010.4 cell_area_um2=2018.9 setup_slack_ns=0.014403 hold_slack_ns=0.012851 power_mw=33.251
   pigfish_arb_112g: die_area_um2=93787 cell_area_um2=1245.7 setup_slack_ns=0.053415 hold_slack_ns=0.019505 power_mw=276.66

Timing at 1.1377 ns passes at both levels in ``func``, ``shift`` and ``capture`` at SS, TT and FF, and so do
the die-area goals, DRC, LVS, IR drop, equivalence of both grade netlists with the grade's patched RTL, the
RTL check, bench (16 grants per slot), coverage, gate-level simulation, crossings and power. The open items
are the partition's mutant score, 25 of 30 against a bar of 26 (the survivors are listed and judged in
``signoff/pending``), and the top's levels check, which follows it. The top's mutants pass (29 of 30).

Own checks: all 17 passed
-------------------------

``make 112g-signoff`` ended with ``failed: none``: power-sources, both sign-off runs, four-state,
random-starts, scan-shift of both levels, scan-capture and its damaged case, flat-timing, the view check
at SS, TT and FF and its damaged case, the PLL keep-out and its damaged case, and targets.

(The two sign-off steps count as run because an OPEN verdict exits 0; their verdicts are above.) Four-state power-up;
72 of 72 random-start runs; scan shift through the partition's 4 and the top's 36 chains; the capture cycle
with 3,971 bits in 13 groups; flat timing in every mode at SS and FF (setup +25.3 ps, hold +13.5 ps, every
partition pin within the grade's budgets); the view check at SS, TT and FF (largest differences 1.64, 0.88
and 1.05 ps) and its self-test; the PLL keep-out (215,539 signal wire shapes, none over the PLL); and 19 of
19 targets.

The grade's settings cases on a bad input
-----------------------------------------

After the run, each grade patch in turn was taken out of the grade's source copy and the top's bench run
alone (``signoff run signoff/pigfish_arb_112g.toml --only bench``); each time only the ``settings`` run
failed, and the copy was restored:

.. code-block:: text

   rtl.patch left out:       fail run/test=settings: BENCH FAIL: 40 errors in settings, after: ERROR 12637.988 ns cycle 9943: reset: req_flush 0000, expected ffff
   model.patch left out:     fail run/test=settings: BENCH FAIL: 7 errors in settings, after: ERROR 12637.988 ns cycle 9943: cycle 9943: req_flush rose with no reset cause
   pll_model.patch left out: fail run/test=settings: BENCH FAIL: 3 errors in settings, after: ERROR 38867.630 ns cycle 32991: core clock period changed to 1.2040 ns with no settings transfer

Outline and pins
----------------

With the released design built in the same checkout (``make handoff HANDOFF_GRADE=112g``, which builds it
and writes the grade's hand-off views), the grade's LEF abstracts of both levels came out byte for byte
equal to the released ones, and the die area and pin sections of both final DEFs equal. The picture of the
grade's routed top is ``doc/layout_112g.png`` (``make 112g-picture``).

Against release 1.2
-------------------

The 830 MHz figures are those of release 1.2.1 (run E2), which is the design of release 1.2 with ECO 1's
clock rebalanced; release 1.2 itself (run E1) differs in that clock, with the partition's ``scan_in[3]``
setup at +14.5 ps.

.. list-table:: Sign-off, worst slack at SS (setup) and FF (hold), ``func``, ps
   :header-rows: 1

   * - Figure
     - 830 MHz (E2)
     - 112G grade (G4)
   * - partition, setup at an input
     - +15.9 (``scan_in[3]``)
     - +14.4 (``req_valid[1]``)
   * - partition, setup at an output
     - +31.1 (``scan_out[0]``)
     - +42.1 (``scan_out[1]``)
   * - partition, hold
     - +10.6 (``req_data[48]``)
     - +12.9 (internal)
   * - top, setup
     - +75.3 (``scan_in[16]``)
     - +53.4 (``scan_out[21]``)
   * - top, hold (every mode)
     - +10.3
     - +19.5

.. list-table:: Worst slack by class in ``func``, the layout flow's extraction with SS and FF loaded, ps
   :header-rows: 1

   * - Class
     - Partition 830 MHz (E2)
     - Partition grade (G4)
     - Top 830 MHz (E2)
     - Top grade (G4)
   * - scan inputs
     - +15.6 / +14.6
     - +19.2 / +19.4
     - +87.4 / +27.2
     - +71.3 / +33.9
   * - scan outputs
     - +2.5 / +38.2
     - +17.6 / +8.7
     - +58.5 / +83.5
     - +15.9 / +73.3
   * - request inputs
     - +69.4 / +12.6
     - +12.1 / +18.2
     - +108.1 / +44.2
     - +68.3 / +51.7
   * - port outputs
     - +141.5 / +34.7
     - +90.5 / +23.2
     - +171.0 / +83.6
     - +97.4 / +60.4
   * - spine or bus inputs
     - +290.0 / +19.2
     - +221.6 / +18.6
     - +222.0 / +18.6 (bus)
     - +176.0 / +30.1 (bus)
   * - spine or bus outputs
     - +179.4 / +34.4
     - +167.7 / +42.7
     - +217.4 / +57.4 (bus)
     - +178.2 / +54.7 (bus)
   * - internal
     - +108.1 / +11.2
     - +22.9 / +13.5
     - +988.9 / +33.2
     - +920.1 / +26.8

Each cell is setup / hold. The flow's figures differ from sign-off's by its extraction and because both
corners share one session; the partition's scan outputs at 830 MHz, for one, read +2.5 ps here and +31.1 ps
at sign-off. The top's internal paths are those of the matcher, which has its cycle budget from the slot
schedule, and the spine's own registers.

.. list-table:: Implementation
   :header-rows: 1

   * - Figure
     - 830 MHz (E2)
     - 112G grade (G4)
   * - SLVT share, partition / top / block
     - 3.5% / 2.7% / 3.4%
     - 2.3% / 4.0% / 2.4%
   * - cell area, partition / top (sign-off)
     - 2,017.1 / 1,171.0 um2
     - 2,018.9 / 1,245.7 um2
   * - partition utilization
     - 53.5%
     - 53.6%
   * - clock skew, partition / top
     - 16.8 / 26.9 ps
     - 26.7 / 26.2 ps
   * - mean insertion, partition / top at SS
     - 201.2 / 570.1 ps
     - 207.4 / 638.0 ps
   * - partitions against the spine, SS / FF (flat)
     - -6.4 to +15.5 / -12.6 to +3.6 ps
     - -2.7 to +22.0 / -15.3 to +0.3 ps
   * - static IR drop, partition VDD / VSS
     - 0.121% / 0.170%
     - 0.156% / 0.177%
   * - static IR drop, top VDD / VSS / VDD_PLL
     - 1.286% / 1.443% / 0.611%
     - 1.336% / 1.499% / 0.611%
   * - power at TT on the bench's workload, partition / top
     - 32.01 / 266.4 mW
     - 33.25 / 276.7 mW
   * - longest of 36 scan chains
     - 589 flops, 7.4% over the mean
     - 572 flops, 4.3% over the mean

The grade's partition has 1.8 um2 more cell area than release 1.2.1 in the same outline, within the
allowance of about 32 um2 that a utilization within a point of 53% leaves. The top's VSS drop rises to
1.50% of its 1.6% share, close to the 1.52% that the released drop scaled by the clock ratio gives (record
G1). The grade partition's
longer and wider clock tree (skew 26.7 ps) is within the 30 ps target.

Closed and open
---------------

Closed: timing of the grade at 1.1377 ns at both levels in every mode and corner, by sign-off and by the
own flat timing against the grade's budgets; the released outline, pins, memories, PLL and grid; every own
check and target. Open: the partition's mutant score (25 of 30, bar 26) and with it the top's levels check,
on ``signoff/pending`` with the survivors named and judged. The grade's configurations were not run with
the release bars, which would fail on these two items.
