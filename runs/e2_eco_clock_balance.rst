E2: ECO 1 clock balance (release 1.2.1)
=======================================

Run E1 left the partition's ECO configuration open on one of ECO 1's own goals: setup +14.5 ps against the
released +15.8 ps, on the released path from ``scan_in[3]``, whose budget counts from the register nearest
the mean clock arrival. The 24 new sinks alone move a mean over about 2,290 registers by about 0.2 ps at
most; the rest came from the two new ``BUFx8`` leaf buffers, whose inputs loaded the released fanout net of
port 0's request registers and delayed its 286 released sinks by up to 8 ps.

What changed
------------

In the ECO stage (``flow/eco/partition_eco.tcl``):

- the two leaf buffers of the new registers (now ``BUFx5_ASAP7_75t_R``) hang on one tap,
  ``eco1_clock_tap`` (``BUFx4_ASAP7_75t_L``), on the light net above that fanout buffer
  (``clknet_leaf_3_clk``), so that the released clock net carries one small input more and not two leaf
  buffers;
- the fanout buffer ``clkbuf_5_0__f_clk`` is sized from ``BUFx6f`` to ``BUFx10_ASAP7_75t_L`` in place, the
  ECO's one resized cell, since the tap's input and the new wires beside the net still left its registers 2
  to 3 ps late at SS;
- the tap's output net is named ``eco1_clock_branch``: a net named like an instance made the parasitics
  file ambiguous to the reader;
- hold repair keeps the released margin (10.8 ps at the flow's extraction) and buffers only the paths that
  miss it.

A new own check, ``tests/clock_arrivals``, compares every released register's clock arrival at SS, TT and
FF with release 1.1's layout (within 0.5 ps each, the mean within 0.1 ps, the same register nearest the
mean). It runs in ``make eco1-signoff`` before the sign-off runs, and once more with ``--self-test``, which
times the released layout alone, moves the port 0 request register's arrival 1 ps later in a copy of its
figures, and passes only if that register is reported at every corner and nothing else fails. On the
layout of release 1.2 the check failed with 2,144 lines (below).

The scan capture cycle of the own scan check now loads and compares the 24 new registers as well: 3,971
bits on the ECO layouts against 3,779 on the released ones. Its self-test, with ``scan_en`` held high, still
fails.

The run
-------

``make eco1-signoff ECO_SIGNOFF_ARGS=--record`` in a clean checkout of commit 5114373, with an empty build
folder. The released partition and top were built again first; the ECO stages then ran on them.

.. code-block:: text

   patch: 307 cells added, 2 pins of released cells rewired
   sweep: 41 cells that drove nothing removed
   clock: BUFx4_ASAP7_75t_L on clknet_leaf_3_clk for two leaf buffers of BUFx5_ASAP7_75t_R, clkbuf_5_0__f_clk now BUFx10_ASAP7_75t_L
   eco: 310 cells added, 41 removed, 1 resized, 0 moved, 572 nets rerouted, 0 routing violations
   eco: setup 2.7 ps at the slow corner, hold -23.7 ps at the fast corner (released 11.6 and 6.7)
   eco: 27 cells added, 43 nets rewired
   eco: setup 2.5 ps at the slow corner, hold 33.7 ps slow and 11.2 ps fast, 0 pins over limits
   no round: every slack meets its margin and every pin its limits

The flow's own figures are those of its extraction, with both corners loaded; the sign-off figures follow.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS input_scheduler_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   goals: die_area_um2 8010.4, cells_moved 0, cells_added 337 (at most 370), cells_removed 41 (50),
          cells_resized 1 (10), nets_rerouted 704 (800), setup_slack_ns 0.015896 (at least 0.0158),
          hold_slack_ns 0.010584 (at least 0.0103)
   slack setup/func/SS 0.015896 ns, scan_in[3] to u_length.length[207]$_DFFE_PP_/SI
   slack hold/func/FF 0.010584 ns, req_data[48] to g_port[0].u_intake.word[48]$_DFF_P_/D
   mutants: 26 of 30 caught (86.7%), control 18 of 20 (90%)
   power 32.01 mW at TT on the workload; ir drop VDD 0.121%, VSS 0.170% (at most 0.4)

The ``scan_in[3]`` path is back at +15.9 ps, against +14.5 ps in release 1.2 (run E1) and +15.8 ps in
release 1.1. Hold at FF is +10.6 ps against the released +10.3 ps.

At the top, around the ECO'd partition:

.. code-block:: text

   SIGNOFF OPEN pigfish_arb_eco1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   OPEN  frozen       0 of 1 items passed, 4 s
           error run: frozen.start is the final layout itself
   PASS  levels       1 of 1 items passed, 0 s
   slack setup +75.3 ps, hold +10.3 ps; power 266.38 mW at TT

The frozen check was tried again with this version of the command (1.6d) and still refuses a start layout
equal to the final one, so its row with the reason 'tool:' stays; the own check ``top-as-released`` found
the top's DEF, netlist and parasitics byte for byte as released. The levels check now passes, since the
partition's own run does.

Own checks in the same run: scan shift of the partition and of all 36 chains of the top, the capture cycle
(3,971 bits in 13 groups, the 24 new registers among them) and its self-test, flat timing in every mode
(setup +86.3 ps, hold +5.0 ps in ``shift`` and ``capture`` at FF), the view check at SS, TT and FF (largest
differences 1.37, 0.97 and 0.77 ps), the PLL keep-out on the routed top and 19 of 19 targets passed.
Scan chains: the longest 589 flops, 7.4% over the mean of 548.5; partition skew 16.8 ps; SLVT 3.5% of the
partition's cells.

Clock arrivals
--------------

The arrival check fails, as it did on the layout of release 1.2, though by far less:

.. list-table:: Released registers against release 1.1 (ps)
   :header-rows: 1

   * - Corner
     - Over 0.5 ps
     - Worst, ``g_port[0].u_intake.cell_handle[38]``
     - Mean of the released registers
     - Register nearest the mean
     - New sinks (released range)
     - Skew
   * - SS
     - 715 of 2,268
     - +3.19 (202.50 to 205.69)
     - 202.16 to 202.27 (+0.11)
     - ``u_engine.queue_valid[24]``, now ``g_port[1].u_age.aged[76]``
     - 198.95 to 201.24 (192.91 to 211.02)
     - 18.11 to 17.96
   * - TT
     - 522
     - +2.17
     - 147.23 to 147.41 (+0.17)
     - ``u_engine.dequeue_deadline[8]``, now ``g_port[1].u_age.aged[102]``
     - 144.58 to 146.43 (138.90 to 154.88)
     - 15.99 to 15.89
   * - FF
     - 393
     - +1.59
     - 116.33 to 116.53 (+0.21)
     - ``u_length.length[60]``, now ``u_engine.dequeue_deadline[9]``
     - 113.66 to 115.30 (108.68 to 126.65)
     - 17.97 to 17.91

On the layout of release 1.2 the same check found the worst register +8.5 ps late at SS and the mean 1.13
ps later, and failed with 2,144 lines. The new sinks lie inside the released spread at every corner.

The latest registers are the port 0 intake's. Their clock path, timed at SS on both layouts (capacitance
in fF, then slew and delay in ps), gains its 3 ps in the gated tree behind the intake's cell clock gate,
whose nets carry about 0.5 fF more each although no sink was added to them:

.. code-block:: text

                                      release 1.1               after ECO 1
   clkbuf_leaf_0_clk/Y (BUFx6f)       8.92  23.45  24.95        9.27  24.22  25.27
   u_cell_gate.u_gate/GCLK (ICGx1)    0.44  11.89  21.00        0.46  12.29  21.33
   clkbuf_0__02567_/Y (BUFx4)         3.95  20.44  28.34        4.47  22.04  29.25
   clkbuf_leaf_2__02567_/Y (BUFx4)    5.81  25.69  33.50        6.27  27.09  34.55
   cell_handle[38]/CLK arrival              1390.66                   1393.69

The added capacitance is coupling to the ECO's new wires, which run beside those released clock wires
(0.3 to 1.1 fF on the port 0 intake's leaves in the parasitics); neither the tap nor the larger fanout
buffer takes it back, since it lies below them. Two trials were dropped:

- obstructions beside the released clock wires while the ECO's nets were routed, to keep new wires off
  their neighbouring tracks: every released arrival came out 5 to 11 ps later at TT and FF, far worse than
  without them;
- a hold repair margin of 11 ps on every path, not only those that missed: 328 more cells, over the ECO's
  goal of 370 added.

The registers nearest the mean lie within 0.005 ps of each other, so any shift of the mean changes that
register; the port budgets then count from a register 0.09 ps (SS) to 0.18 ps (FF) later. The miss stays
listed in ``signoff/pending`` (row ``clock_arrivals``) with these figures. The sign-off command's own port
skew and slack checks pass on this layout.

Release bars
------------

``signoff run --release`` on the same layouts, each with its own output folder:

.. code-block:: text

   SIGNOFF PASS input_scheduler_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL pigfish_arb_eco1 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The partition after ECO 1 is signed off with the release bars. The top fails them on the frozen check
alone, the fault of the command listed above.

The released design
-------------------

The same run rebuilt the released partition and top before the ECO. Its sign-off figures of size, ``synth_cells`` 11,315 and 4,397, cell area
1,981.2 and 1,171.0 um2, die area 8,010.4 and 93,787 um2 (``signoff run --only size,placement`` on both
released configurations), equal those that runs/signoff.csv holds for release 1.1. One script of the
released stages changed since release 1.2, the partition floorplan, which takes a given outline only when
``DIE_SIZE`` is set (the 112G grade sets it); the other changes lie in the ECO stage, its checks, report
targets and settings that apply only with ``GRADE=112g``. A clean checkout of release 1.1 (commit 84cf88a)
was built on the same machine beside this run (``make input_scheduler-finish input_scheduler-views``, then
``make top-finish``): the final DEF, netlist and parasitics of both levels came out byte for byte equal to
this run's, and the GDS files equal record by record apart from their creation dates. The SHA-256 sums:

.. code-block:: text

   c9c7a191d4931e67bd958b8b94940d355e505e986e54040c866743e31dce0a46  input_scheduler/final.def
   0c9a8a4bf71aa2e990babbdefd904baf6d9fa7c91dfa0c9ac6f9273bcf80dde0  input_scheduler/final.v
   fa2289c62ddadecbc6371913d9c90f3a088816941b49487faea072a5ce4a4ee2  input_scheduler/final.spef
   3aca00108c669483af8c5c67c7cc44d317975cd389aa594a28d7bfcc22d08246  pigfish_arb/final.def
   72ac202a76a9a0f9794e5327ef0de6fccc1ce53f8f607aeab3152d837bfcb9b2  pigfish_arb/final.v
   2bb783a72fce6291f5f6755946b89760855c81673741cd784a62698ce725e164  pigfish_arb/final.spef
