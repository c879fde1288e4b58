pigfish-arb design review
=========================

The plan of pigfish-arb was reviewed against the requirements before design
work. The findings DR-1 to DR-9 below were confirmed and fixed. A second review
of the plan added the cases R2-1 to R2-5, which were fixed in the same way.
Test-mode entry and exit, which neither review examined, have row TM. The
changes after release 1.0, scan capture (release 1.1) and the buffer limit per
port of ECO 1 (release 1.2), were reviewed the same way, cases E1-1 to E1-5,
as were the clock balance of ECO 1 (release 1.2.1, case G-3), the 112G
grade (release 1.3, cases G-1 and G-2), the releases as landed before
revision B0 (release 1.4, cases H-1 and H-2), the judgement of a surviving
mutant of B0 (case I-1), the plan of the compact derivative (release 1.5,
cases C-1 to C-4), the hand-off documentation (case J-1) and the PLL control
path of revision B0 and the compact derivative (release 1.6, cases K-1 to
K-3).
ECO 1 was then built with the limit kept as the headroom limit - use and written
one cycle after its decode (the specification, section ECO 1), which the rows
take into account.
Testbench runs are named by their plusargs. Every testbench run compares each
``req_ready``, ``req_flush`` and grant with the reference model in its cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A queue engine running one operation at a time needs at least
       2 x 6 + 2 x 4 = 20 cycles for the two enqueues and two dequeues of a
       saturated partition, against 16 in a slot. Enqueues fall behind, the
       buffers fill, and with both ports matched at visits 14 and 15 the
       visit-15 grant leaves at cycle 29 to 32.
     - high
     - Pipelined queue engine issuing one operation per cycle in fixed cycles
       of the slot, with a fixed reservation table on the five memory ports.
       Latency recomputed for the worst case.
     - ``+test=workload`` (16 grants per slot over 400 saturated slots).
       ``+test=latency`` (both ports of every partition matched at visits 14
       and 15 with enqueues of both ports in flight).
   * - DR-2
     - A port matched at visit 15 of slot s and at visit 0 of slot s + 1 gets
       grants in cycles 22 and 23, both inside slot s + 1, so a grant's cycle
       does not tell its slot.
     - medium
     - Every grant of the matching of slot s leaves in cycle 12 of slot s + 1,
       28 cycles after the boundary of slot s.
     - ``+test=latency`` (every port matched at visit 15 and then at visit 0).
       Assertions that grants leave only in cycle 12 and that a port holds
       at most one grant at a time.
   * - DR-3
     - A dequeue reads its VOQ's deadline word on the edge on which an enqueue
       into another, empty class of the VOQ sets the valid bit and writes the
       deadline. The choice takes a stale deadline (700) as live and grants the
       later head (950 before 900).
     - medium
     - The reservation table puts every deadline and validity write of a slot
       before the next read of that VOQ's deadline word.
     - ``+test=interlock`` (enqueues into an empty class of the dequeued VOQ
       just before and just after the dequeue, in every cycle of the slot),
       checked against the reference model.
   * - DR-4
     - The scheduling reset cleared the core toggle of the settings handshake
       while the reference side kept its copy. After an odd number of
       transfers the reference side saw a new transfer and loaded whatever the
       transfer register held (default, zero or unknown).
     - high
     - Both sides of the handshake, the control register and the reset
       controller are reset by ``rst_n`` alone, with asynchronous assertion
       (the control register from a synchroniser on ``ref_clk`` in release
       1.6, case K-2).
       The scheduling reset resets only the scheduling logic.
     - ``+test=settings`` (settings written once and twice, each followed by
       a loss of lock that must not repeat the transfer). The four-state
       power-up simulation with ``clk_out`` held low until lock.
   * - DR-5
     - A setting with M = 0 never locks and held the block in reset with no
       in-band way out. N = 86, M = 16 runs at 839.8 MHz, above the signed-off
       clock. Any change moved the clock before lock fell, while grants still
       ran.
     - high
     - Only accepted settings reach the PLL (M at least 1, N at least 2M, 16N
       at most 85M). The scheduling reset is asserted before the control pins
       change and released after lock has been high for 64 ``ref_clk``
       cycles. Return to 85/16 after 4,096 ``ref_clk`` cycles without lock.
     - ``+test=settings`` with a PLL model whose lock-fall delay is set per
       case. Words with M = 0, a ratio above 85/16, N below 2M or a
       must-be-zero bit set start no reset. A small step, a lock fall at the
       data-sheet maximum of 100 ns, a lock that returns within the 32 ignored
       ``ref_clk`` cycles, and a setting that never locks and returns to 85/16
       without ``rst_n``.
   * - DR-6
     - A newer setting replaced the transfer register while the reference
       side sampled it, so the control register could take N from one setting
       and M from another (85/15 gives 885 MHz).
     - high
     - The transfer register is frozen from its load to the end of the
       transfer. Settings words accepted during a transfer are discarded, and
       of several in one cycle the lowest port wins.
     - ``+test=crossing`` (two settings words from different ports 0 to 20
       cycles apart at six or more of eight ``ref_clk`` phases, only whole
       settings at the control pins, and settings words 2 to 8 cycles ahead
       of a loss of lock). Clock-domain crossing check of sign-off.
   * - DR-7
     - The spine took the reset at the synchroniser and the partitions one or
       more registers later, so a partition accepted a settings word that the
       spine, already in reset, lost. A flop behind a closed clock gate kept a
       stale valid bit through a synchronous reset and was unknown after
       power-up.
     - medium
     - The scheduling reset reaches every flop through the same number of
       stages, and ``req_ready`` comes from it. Clock gates are forced open in
       reset. The reset lasts at least four cycles of a running clock.
     - The four-state power-up simulation from all-unknown with clock gates
       closed. ``+test=lockdrop`` and ``+test=rst_n`` (resets in mid-traffic
       with a cell offered on every port through the reset and accepted in the
       first cycle after it, ``rst_n`` landing in every cycle of the slot).
       Assertion that every validity bit is clear after release.
   * - DR-8
     - Class offsets 0 and 9,000, both legal 14-bit values, make the signed
       14-bit difference of two heads read backwards, so the later deadline is
       granted first. A queue starved for more than 2^13 slots is also passed
       over.
     - medium
     - Offsets below 4,096, larger ones discarded. A sweep in the register
       files' idle cycles moves every head deadline more than 4,096 slots
       behind the slot time up to the slot time minus 4,096.
     - ``+test=deadline`` (offsets 0 and 4,095 on one port, a discarded offset
       of 9,000, and queues starved for 9,000 slots across the 14-bit wrap),
       checked against the reference model.
   * - DR-9
     - On a 50 um bump grid two bumps cannot both lie over the 30 x 24 um PLL,
       whose diagonal is 38 um. The second bump falls over the matcher, and
       the core loses the bumps nearest it with little of the top's 1.6% left.
     - medium
     - Bump grid aligned so that the PLL centre lies midway between two sites
       of one row, 10 um outside its edges. These are the ``VDD_PLL`` bumps,
       with M8 and M9 straps over the PLL. Matcher one bump row north. Each
       bump fed over its pad in the IR analysis.
     - The top floorplan check (bump sites, ``VDD_PLL`` straps, core bumps
       north of the PLL). The IR analysis of the routed top with the PLL at
       3 mW and workload activity (core drop at the matcher and ``VDD_PLL``
       drop, each against 1.6%).
   * - R2-1
     - The port budgets of 600 ps and 540 ps refer to the core clock, which
       ``u_pll`` generates inside the block. The block had no clock output, so
       the chip could neither clock its interface registers from that tree nor
       time the paths to the ports.
     - high
     - Output ``core_clk_out`` on the south edge, taken from the core clock
       tree. Port budgets specified against it.
     - Sign-off timing of the port budgets. Flat timing across both levels.
       The top floorplan check of the pin sides.
   * - R2-2
     - Arrival slots are stored in 14 bits. A cell that waits 9,000 slots
       behind a starved head becomes head with an arrival that reads 7,384
       slots in the future (offset 0), so the oldest cell of the VOQ is passed
       over. The sweep moved only stored head deadlines, not the arrival slots
       of queued cells.
     - medium
     - Aged flag per buffer entry, set by a read-only sweep of the descriptors
       and cleared on allocation. A cell aged 4,096 slots or more is given the
       head deadline T - 4096 when it becomes head.
     - ``+test=deadline`` (cells that become head after more than 2^13 and
       more than 2^14 slots, in buffer entries that differ in every bit).
       ``+test=offsets`` (grant order one slot either side of the 4,096-slot
       age). ``+test=random``.
   * - R2-3
     - The choice compared heads pairwise by their signed 14-bit difference,
       which is exact only while all heads lie within 2^13 slots of each other.
       Between passes of the sweep a head can fall to T - 4100 while a fresh
       head with offset 4,095 stands at T + 4095. Their difference of 8,195
       reads negative, and the fresh head is granted first.
     - medium
     - Each head is compared with the slot time, on the key
       max(sdiff(d, T), -4096), the lower class winning a tie.
     - ``+test=deadline`` (an overdue head not yet swept against a fresh head
       with offset 4,095). ``+test=offsets`` (offsets of 0 after every reset
       before a configuration word, two different offsets back to back, and the
       first slot that uses a new offset).
   * - R2-4
     - The sweep read a VOQ's deadline word and wrote it back after a dequeue
       had loaded a new head into the same class, so the new head took the
       swept value T - 4096 and ranked as overdue. The plan ordered operations
       at the queue-state word and at the class choice, but not overlapping
       read-modify-writes of deadline words and descriptors.
     - medium
     - Operations on one VOQ take effect exactly in issue order, because every
       write of the reservation table comes before any later read that
       depends on it. The sweep reads in cycle 13 and writes in cycle 15, when
       no operation is in flight.
     - ``+test=interlock`` and ``+test=random``, checked against the
       sequential reference model. ``+test=deadline`` with choices decided by
       the sweep at both values of every VOQ address bit.
   * - R2-5
     - A settings change or a loss of lock resets the scheduling logic and
       discards every queued cell, but the line card got no sign of it. A low
       ``req_ready`` looked like a full buffer or a used slot, so the line card
       kept the handles of discarded cells waiting for grants that never came.
     - high
     - Output ``req_flush`` per port, high exactly while the scheduling logic
       is in reset. Its rise voids every accepted request not yet granted.
     - ``+test=lockdrop``, ``+test=rst_n`` and ``+test=settings`` (every
       handle accepted before the rise of ``req_flush`` is granted before it
       or voided, none is granted after it).
   * - TM
     - Neither review examined how the block enters and leaves test mode.
     - not rated
     - ``test_mode`` selects ``scan_clk`` at a plain clock mux after the PLL
       and makes the scheduling reset follow ``rst_n`` only. The integration
       notes let it change only while ``rst_n`` is low.
     - ``+test=testmode`` (the block starts in test mode and runs traffic on
       ``scan_clk`` with ``core_clk_out`` following it, a loss of lock that
       never recovers starts no reset, ``rst_n`` alone resets it, then
       ``test_mode`` falls while ``rst_n`` is low and the block relocks at
       85/16 and grants again).
   * - E1-1
     - Ready uses two compares, use at 256 and a look-ahead at use 255 with a
       cell accepted. With only the first changed, a limit of 1 and a use of
       0, a cell accepted in cycle 15 leaves ``req_ready`` high in cycle 0 of
       the next slot, and a second cell takes the use to 2 against the limit.
     - medium
     - Both compares change, to use at or above the limit and use at the
       limit less one with a cell accepted.
     - ECO 1 bench, ``+test=offsets +limit``: limits of 1 and 4 with a cell
       accepted in cycle 15 at the limit less one, then a request offered from
       cycle 0 of the next slot, checked against the model. The assertion
       ``use_within_limit`` checks every cell transfer of every run against
       the limit in force.
   * - E1-2
     - Written as the use plus this cycle's acceptance against the limit, the
       check puts a 9-bit increment and compare behind ``req_valid``, the
       partition's worst functional path, and misses setup by an estimated 40
       to 120 ps.
     - medium
     - Both compares are formed from registers only, so the request pins meet
       one AND-OR before the ready register, as in release 1.0.
     - Run E1: the ``req_valid`` to ready register paths at SS, +68.7 and
       +57.9 ps before the ECO and +109.3 and +113.1 ps after it.
   * - E1-3
     - The plan held the clock gates open in ``capture``. The gates' test
       input is ``scan_en & test_mode``, so in ``capture`` a gated flop (class
       offset entry 5 of port 0 while class 2 is written) keeps its shifted
       value, not the value that the plan expected.
     - medium
     - In ``capture`` each gate runs on its own enable, and a gated flop loads
       only when its gate is enabled (specification, section Test modes and
       scan).
     - Capture cycle of the own scan check on the routed top, with one gate
       enabled and one closed and each flop's unloaded value compared, and
       its self-test with ``scan_en`` left high at the capture edge (run R4).
   * - E1-4
     - An ECO script on the routed database that skips the scan swap and
       stitch leaves the new limit flops as plain flops off every chain, an
       unknown source in ``capture``.
     - low
     - The ECO uses scan flops, stitched into a chain near the request intake
       and not at a chain end.
     - Run E1: scan shift of the ECO'd partition and of the top through all
       36 chains, and the chain table of the partition written by the ECO
       (chain 2 of each partition 589 flops).
   * - E1-5
     - The limit word's must-be-zero list named bits 49:23 only, so a limit
       word with bit 63 set would write the limit, while release 1.0 discards
       every configuration word with any of bits 63:50 set.
     - low
     - Bits 63:23 must be 0 in a limit word.
     - ECO 1 bench, ``+test=offsets +limit``: limit words with bit 63 set,
       with a must-be-zero bit in 5:4 or 8:6, with bits 3 and 2 both set, and
       with values 0 and 257 are discarded.
   * - G-1
     - 878.906 MHz is N/M = 90/16 of the reference. The released settings
       check discards every word with 16N above 85M (90/16 gives 1,440
       against 1,360), and the PLL model never locks above 85/16, so a part of
       the 112G grade could never leave 830.078 MHz and its clock could not be
       simulated.
     - high
     - The grade patch raises the bound to 16N at most 90M in the partition's
       settings check, the reference model, the PLL model and the settings
       tests. The reset value and the return after 4,096 ``ref_clk`` cycles
       stay 85/16.
     - Grade bench, ``+test=settings`` at both levels: a 90/16 word is
       accepted, the PLL relocks and grants resume, a 91/16 word is
       discarded, and the lock timeout returns to 85/16 from 90/16. The top's
       settings run fails with the grade's RTL, model or PLL patch left out
       (run G4). Equivalence
       of the grade's netlists with the patched RTL (runs G3 and G4).
   * - G-2
     - Port budgets scaled with the period (567 and 510 ps) would ease the
       specification's 600 and 540 ps. At 600 ps the partition's scan pins in
       ``func`` have 1,137.7 - 36 - 840 = 261.7 ps inside against the 313.2 ps
       used in release 1.1, and the ``req_valid`` to ``req_ready`` path is
       about 6 ps short.
     - high
     - The grade's limits are the released ones with only the period
       tightened, so 600 and 540 ps stay. The scan input paths were short
       because of hold buffers for the 50 ps hold budget outside every pin.
       The scan pins are driven from the top's scan ports, and their hold
       budget was derived again from the top's flat timing, 20 ps, which the
       flat timing check holds the top to (the specification, section The
       112G grade).
     - Grade sign-off at both levels with these budgets, own flat timing of
       the grade in every mode at SS and FF against the partition's budgets,
       and the scan pin paths before and after in runs G1 and G2; the grade's
       release run G4.
   * - G-3
     - The new sinks of ECO 1 at the mean clock arrival can move a mean over
       2,286 registers by about 0.2 ps, but it moved 1.2 ps, because the input
       load of the two new ``BUFx8`` leaf buffers delays the released sinks on
       that branch. The ``scan_in[3]`` path then stays near +14.7 ps against
       the goal of +15.8 ps.
     - medium
     - The new leaf buffers hang on one small tap above the loaded net, and
       the net's driver is sized up within the resize goal. The ECO's goals
       stay as set.
     - Per-register comparison of clock arrivals at SS, TT and FF against
       release 1.1, which fails on the layout of release 1.2 (run E2). It
       still fails after the fix, by up to 3.2 ps, because the new wires
       couple onto released clock nets, and is listed as a miss. The ECO's
       sign-off with its goals unchanged (run E2).
   * - H-1
     - Every signed-off mode of releases 1.0 to 1.3 sets ``scan_en`` by case
       analysis (1 in ``shift``, 0 in ``func`` and ``capture``), so its path
       from the port to the 19,554 scan-flop select pins and the 192 clock
       gates' test inputs is timed in no mode, at no level and not in flat
       timing. A tree that settled after the capture edge would go unseen.
     - medium
     - From revision B0, ``shift`` holds only ``test_mode`` and leaves
       ``scan_en`` free, timed against ``scan_clk`` with the shift budgets
       at SS and FF, and the top's layout flow times ``scan_en`` like the
       scan pins (600 ps outside, with a hold check) in place of revision
       A's eight-cycle exception. Releases 1.0 to 1.3 list the gap in
       ``signoff/pending`` (the specification, section Revision B0).
     - Own flat timing in ``shift`` with ``scan_en`` timed, which reports the
       worst setup and hold at a select pin and at a clock-gate test input
       and fails where ``shift`` leaves one untimed: it fails on the released
       constraints, and on release 1.1's layouts with B0's constraints found
       the top's tree 143 ps over the partition's shift budget (run B1);
       B0's sign-off at both levels and its own checks (run B3).
   * - H-2
     - ``make signoff`` rebuilt and signed off revision A only; ECO 1 and the
       grade ran under their own targets, so the one run that the project's
       sign-off is judged by left out an ECO.
     - low
     - ``make signoff`` rebuilds every released design from an empty build
       folder, each in its own folder and side by side: revision A with ECO
       1 on its database, the 112G grade and revision B0, and ends with one
       verdict line per configuration and each design's own-check summary.
       ``make release`` runs the release bars on all eight configurations.
     - ``make signoff`` in a clean checkout, its summary in the release
       record (run R8). The first attempt, run R7, built revision A's top
       around the estimated partition views, which ``make a-build`` now
       rules out; R8 rebuilt every released layout byte for byte and gave
       each release's verdicts.
   * - I-1
     - The README listed control draw 91 (port 1's settings valid held at 1
       where the settings word is loaded) as a weakness of the bench that a
       per-cycle compare of ``pll_settings`` would catch. The specification
       leaves ``pll_settings`` undefined while ``pll_settings_valid`` is low,
       and port 0 has priority at the load, so the mutant changes only an
       undefined value.
     - low
     - The judged survivors say so and why; no bench change.
     - None beyond the text (release notes, section Surviving partition
       mutants, which covers B0's and the derivative's survivors, run C2).
   * - C-1
     - A first draft sized the compact top at 257.5 x 319.7 um and scaled
       the drop by area. With the lattice anchored on the PLL centre and a
       site kept only where its whole pad lies on the die, that die keeps 4
       of 6 bump columns: 26 core sites against 40 and a VSS drop of about
       2.2% against the 1.6% share.
     - high
     - The outline is sized by the lattice: six columns need 266 um with the
       PLL on the centre line, 4:5 then 324.5 um of height, which keeps 42
       sites. Top 266.166 x 325.080 um (86,525 um2), partition 98.064 x
       74.25 um (7,281 um2).
     - Bump count from the grid stage's bump map (42 sites) and the drop of
       VDD, VSS and ``VDD_PLL`` on the grid stage with the partitions' power
       (``make top-grid-ir``, 0.88 / 1.20 / 0.28%, run C1); the drop at
       sign-off (run C2).
   * - C-2
     - A draft asked for no global-route overflow before detailed routing,
       which B0's partition itself does not meet (228 tracks after repair)
       though it routes clean.
     - medium
     - Routability is judged against B0's partition with the same scripts:
       overflow of the first routes and after repair no worse than B0's, no
       edge over capacity, no detailed-route violation; fallback four rows at
       a time up to an aspect of 0.78.
     - ``tools/route_figures.py`` against B0's figures in the derivative's
       sign-off and in run C1: after repair, edges and detailed route pass;
       the overflow of the first routes stays above B0's at the planned
       outline and at every fallback step (cause: the register-file column),
       listed as open in the README and the release notes.
   * - C-3
     - A draft counted 4,112 um2 of used area, not 4,151 um2, and 26.7 um
       of rows under the whole memory row, while the register-file column
       leaves fewer; local density was understated.
     - low
     - Figures recomputed for the new outline (about 60% utilization, rows
       of 28 um under the SRAMs and 19.7 um under the register files), and
       the placement density set again.
     - The floorplan stage's utilization and the row area filled, at the
       floorplan and routed (run C1: 53.1 / 59.2% and 47.7 / 60.2%); the
       density trials of run C1.
   * - C-4
     - The derivative's partition utilization departs from the 53% of the
       requirements and a draft only named a new own target.
     - low
     - The specification (section The compact derivative) and the README
       state the departure and its reason, with the own target 60% within a
       point for the derivative; B0 keeps 53%.
     - The derivative's targets table (release notes, section Release 1.5),
       53% shown as not held and why; the target check with the
       derivative's bounds (run C2).
   * - J-1
     - The README had grown to 792 lines with six release sections, each
       with its own targets table, survivor analyses and CI timings, so the
       one table of targets against measured results that the requirements
       ask for was hard to find for the design of record.
     - low
     - The README is cut to what the requirements ask for: the design, one
       picture, B0's targets table, the released designs with their
       verdicts, what is open, building, tools and the repository. Each
       release's detail moves to the release notes, the survivor analyses
       are given once, and CI's timings move to the tests' notes.
     - None beyond the text.
   * - K-1
     - A settings word 0x085 accepted in cycle t while running at 2/1
       (312.5 MHz): the core side raised the toggle at the freeze, the end of
       t + 3, and the reference side loaded the control register 14.1 ns
       later, 1.3 ns into cycle t + 8, so the PLL model ended t + 8 after
       2,240 ps instead of 3,200 ps while grants still left. Five core cycles
       outlast the toggle's two-to-three ``ref_clk`` cycles at every setting
       below 390.6 MHz.
     - high
     - The core side raises the toggle five core cycles after the freeze, at
       the edge at which the scheduling reset reaches the last scheduling
       flop, and holds the transfer busy from the freeze.
     - ``+test=settings +then=settings_order``, which fails on the RTL
       before the fix and passes after it (``tests/pll_control/run.sh``,
       run R11).
   * - K-2
     - ``rst_n`` reset the PLL control register asynchronously, so at a
       setting other than 85/16 eight of the 12 pins changed at the instant
       ``rst_n`` fell. A fall within the 140 ps setup and hold window of a
       ``ref_clk`` edge (about 2% of resets at random) can give the PLL a mix
       of two words, among them M = 0. No constraint timed that path.
     - high
     - The control register returns to 85/16 on a ``ref_clk`` edge, from a
       two-flop synchroniser of the reset, and its path to the pins is timed
       like the load.
     - ``+test=rst_n +then=rst_n_phase`` with a check in the PLL model that
       the pins change outside the window, which fails before the fix and
       passes after it (run R11).
   * - K-3
     - The top's bound on the wire from ``u_pll/lock`` started at a pin to
       which the PLL's view gives no arc, so it bound no path, and the
       placement check was told to expect the constraint warning and the
       unconstrained synchroniser input.
     - medium
     - A clock of its own on the pin (``pll_lock``) makes it a start point,
       so the bound holds in every mode, and the two expected entries are
       removed from the placement check of revision B0 and the derivative.
     - The placement check of B0's top fails on the released constraint line
       and passes on the new one; the lock wire's slack per mode is in the
       flow's mode timing reports (run R11).

Points recomputed and found to hold in the review:

- the widths of the request, grant and memory words
- the 830.078 MHz setting
- the weight lookahead against the rotation
- the round-robin tie rule
- the memory port occupancy at saturation
- the partition area at 53% utilization
- the die outline at about 4:5
- the pin pitches on every edge
- the room for the bus past the PLL
- the port budgets
- the matcher loop at about 450 ps
- the SRAM read to the next SRAM address at about 0.46 ns
- the hold buffers at the SRAMs

The partition area, the die outline, the pin pitches and the room for the bus
were later derived again from the synthesized size (the specification, section
Floorplan).

Points recomputed and found to hold in the review of the changes after
release 1.0:

- hold in ``capture`` equals hold in ``func``, because the tree after the
  bypass mux is shared and ``test_mode`` only switches the mux and masks the
  reset request
- the port budgets in ``capture``, 3 ns of 10 ns at the top and 3.4 ns at the
  partition
- no ``ref_clk`` flop reaches a scan flop in ``capture``
- the scheduling reset follows ``rst_n`` only in test mode
- a limit word is never taken as an offset or settings word
- a word in the first cycle after a reset is accepted against the reset limit
  of 256
- a limit below the current use voids nothing
- about 18 flops and 120 to 150 gates per partition for the limit
- chain balance stays within 10% with all 18 flops on one chain
- the partition's pins and the top stay unchanged by ECO 1
