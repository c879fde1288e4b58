E1: ECO 1, the buffer limit per port, on the released partition
===============================================================

ECO 1 adds a buffer limit per port, set in-band by a configuration word, to the routed partition of release
1.1. The RTL change is ``eco/buffer_limit/rtl.patch``. ``make eco1-signoff`` applies it to a copy,
synthesizes the copy with the released settings, patches the released partition database, repairs the new
paths, and signs off both levels with their ECO configurations. The top keeps its netlist, placement and
wiring, and takes the new partition's GDS and views.

First attempts
--------------

The first form of the RTL compared the use with a 9-bit limit register, the look-ahead included, and put an
adder and a compare behind the word decode: the ECO'd partition missed setup by 57 ps before repair on the
path from the word register to the ready register. Keeping the limit as the headroom limit - use and
comparing that register with constants took the adder out of the ready path, and a step of one written out as
logic kept synthesis from sharing one adder between that step and the limit write. A limit word decoded and
written in cycle 0 still left the decode in front of the subtraction (-17.7 ps). Decoding at the request
pins into a flag instead met setup but needed about 100 hold buffers, because every request data pin then
reached a register through two gates, and left hold at -0.3 ps. The form kept decodes the word in cycle 0
into a flag, takes the value from the offset value register, which loads bits 20:9 of every slot's word in
that cycle, and writes in cycle 1. The limit then governs from cycle 3 of the next slot, which the interface
document states.

The first patch reused released nets by their names, which the layout had moved an inverter across in one
place (``_03657_``): 19 of the new registers' next states differed, and the sign-off command's equivalence
check failed. The patch now takes a released net only where the routed netlist has it with the same values
on the same random leaf values.

Hanging the new registers on the leaf of the port's request register made that leaf later and moved the mean
clock arrival, from which the port budgets count, by 0.8 ps. They now have two leaf buffers of their own,
copies of that leaf's buffer driven from the same net.

The ECO
-------

.. code-block:: text

   registers added: 24
   pins whose logic changed: 2
   gates copied from the patched netlist: 283
   nets of the released netlist reused: 30
   patch: 307 cells added, 2 pins of released cells rewired
   sweep: 41 cells that drove nothing removed
   clock: 2 leaf buffers of BUFx8_ASAP7_75t_L for the new registers
   scan: 24 registers after g_port\[0\].u_intake.request_ready$_DFF_P_, before g_port\[0\].u_grant.grant_data\[19\]$_DFF_P_
   eco: 309 cells added, 41 removed, 0 resized, 0 moved, 571 nets rerouted, 0 routing violations
   eco: setup 4.0 ps at the slow corner, hold -30.2 ps at the fast corner (released 11.6 and 6.7)
   func mode: setup 4.0 ps at the slow corner, hold 7.2 ps slow and -30.2 ps fast, 0 pins over limits
   eco: 44 cells added, 78 nets rewired
   eco: setup 3.6 ps at the slow corner, hold 32.2 ps slow and 10.5 ps fast, 0 pins over limits
   shift mode: setup 6104.1 ps at the slow corner, hold 32.2 ps slow and 10.5 ps fast, 0 pins over limits
   no round: every slack meets its margin and every pin its limits

The two pins whose logic changed are the D inputs of the two ready registers. The 41 removed gates are those
of the released ready cones that drove nothing once those pins took their new cones. The hold repair of the
``func`` round keeps 50 ps of setup slack on the paths it buffers (``-setup_margin``), so that its buffers
go onto the branches of the request data pins and not onto the ready register's input, which the request
valid pins share; its hold margin of 0 leaves the released paths, whose hold margins are all larger, alone.

Targets of the ECO
------------------

The targets are the sign-off configuration's goals, derived here from the patch: no released cell moves;
309 cells come from the patch (283 gates, 24 registers and 2 leaf buffers), and 20% more is allowed for the
repair rounds (370); the 41 gates that the patch leaves without a load may go (50); the repair may resize a
few released cells on the new paths (10); each added or removed cell and each rewired pin takes its nets
with it, 571 at the ECO stage, plus the repair rounds (800); and the released setup and hold margins stay
(+15.8 ps and +10.3 ps at sign-off).

Sign-off
--------

Run E1 is ``make eco1-signoff`` with ``ECO_SIGNOFF_ARGS=--record`` in a clean checkout of commit 3413dac. It
built the released design first, whose final DEFs equal those of release 1.1, then the ECO, whose final DEF
equals the one that the runs above built.

.. code-block:: text

   SIGNOFF OPEN input_scheduler_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pigfish_arb_eco1 (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Released (R4)
     - After ECO 1 (E1)
   * - partition setup at SS, the scan_in[3] path
     - +15.8 ps
     - +14.5 ps
   * - partition hold at FF
     - +10.3 ps
     - +10.5 ps
   * - request valid pins to the ready registers at SS (``flow/eco/path_slack.tcl``)
     - +68.7 and +57.9 ps
     - +109.3 and +113.1 ps
   * - partition mean clock arrival at SS, clock skew
     - 201.1 ps, 17.0 ps
     - 202.3 ps, 20.1 ps
   * - partition cell area, power at TT
     - 1,981.2 um2, 31.96 mW
     - 2,018.4 um2, 32.02 mW
   * - partition IR drop VDD and VSS
     - 0.12% and 0.17%
     - 0.12% and 0.17%
   * - top setup at SS and hold at FF
     - +75.3 and +10.3 ps
     - +75.3 and +10.3 ps
   * - top power at TT
     - 265.9 mW
     - 266.4 mW
   * - mutants at the partition, all and control
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage of lines and branches
     - 100%
     - 100%

The request valid paths were timed by ``flow/eco/path_slack.tcl`` in OpenSTA at SS, on each level's routed
netlist and parasitics under the partition's ``func`` constraints, for the layouts of R4 and E1 (the ECO's
final DEF of E1 is byte for byte the one timed). The partition's goals pass except setup: 0 cells moved, 353 added, 41 removed, 3 resized and 743 nets
rerouted. Its [frozen] table passes (ports, pins, pin order, outline), and equivalence proves all 2,286
registers and 123 outputs of the ECO'd netlist equal to the synthesized patched RTL. The setup miss lies on a
released path: its budget counts from the register nearest the mean clock arrival, which the 24 new
registers and their leaf buffers moved by 1.1 ps. The mutant survivors are the released logic's (draws 3, 5,
7 and 14 of all, 91 and 102 of control); every mutant drawn in the ECO's logic was caught.

At the top the sign-off command refuses to compare the top with an identical start layout
(``error run: frozen.start is the final layout itself``), so the top's frozen item is open with a 'tool:'
reason, and the byte comparison of the top's DEF, netlist and parasitics with the release's stands in.

Own checks
----------

.. code-block:: text

   ok signoff-input_scheduler_eco1
   ok signoff-pigfish_arb_eco1
   ok scan-shift-input_scheduler   4 chains of the ECO'd partition
   ok scan-shift-pigfish_arb       36 chains through the flat top, chain 10 (u_sched_2 chain 2) 589 flops
   ok scan-capture                 3779 bits compared in 7 groups
   ok scan-capture-damaged         scan_en held high at the capture edge, the comparison fails
   ok flat-timing                  func +84.2 ps SS, hold +10.5 ps FF; shift and capture hold +5.9 ps FF
   ok view-check                   input_scheduler -1.32 ps, pigfish_arb +1.25 ps (SS)
   ok view-check-tt                -0.96 ps and +0.81 ps
   ok view-check-ff                -0.71 ps and +0.71 ps
   ok pll-keep-out
   ok top-as-released              the top's DEF, netlist and parasitics equal the release's
   ok targets                      19 passed, 0 failed
   failed: none

The whole run took 74 minutes on 15 cores beside run R5, ``make signoff`` in a clean checkout of commit
63b543d, which rebuilt the released design with both layouts byte for byte as in release 1.1, gave the
verdicts of R4 and passed every own check ("failed: none"). The figures of both ECO configurations are recorded in ``runs/signoff.csv`` (commit 3461457).

Not checked
-----------

The capture cycle compares the released registers only; the new registers are shifted through but their
captured values are not compared. The limit sequence of the bench runs at one seed and clock and not in test
mode; the sign-off command's gate-level simulation runs it on the synthesized and the final netlist from
three random starts and all ones (``test=offsets,limit``), and it passes. ``make release`` was not run on the ECO configurations, since their items open on
goals and frozen would fail it.
