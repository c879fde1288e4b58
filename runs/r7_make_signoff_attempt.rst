R7: make signoff over every released design, first attempt
==========================================================

``make signoff`` in a clean checkout of commit 68c5e0c with an empty build folder: revision A and then ECO 1
in one lane, the 112G grade and revision B0 in two more, side by side.

What it gave
------------

.. code-block:: text

   SIGNOFF PASS input_scheduler_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pigfish_arb_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN input_scheduler_112g (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN pigfish_arb_112g (not signed off): 29 passed; open: levels
   SIGNOFF OPEN input_scheduler (not signed off): 28 passed; open: mutants
   SIGNOFF FAIL pigfish_arb (not signed off): 14 passed; failed: routing, power, ir, drc, lvs, corners,
     parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record; open: levels
     fail gds/cells: 8 cells differ between the GDS and the database: u_sched_4 (input_scheduler) is not at
       its place in the GDS, ...
     fail opens: 2174 of 21372 signal nets open: test_mode (u_sched_3/test_mode on M4 at 106.902 42.876 um
       does not reach port test_mode), ...
     error run: [ERROR STA-1670] .../parasitics/SS.spef line 326000, syntax error

B0's final DEF, netlist and parasitics at both levels came out byte for byte those of run B3, and both B0
configurations passed with their recorded figures compared (the record check now counts). The grade gave
release 1.3's verdicts. Revision A's partition came out byte for byte as released, but its top did not
(final DEF SHA-256 6ca7e7ba... against the released 3aca0010...), and its sign-off failed.

Cause
-----

The new ``a-signoff`` built the partition and the top in one make (``make input_scheduler-finish ...
top-finish``). The top's makefile chooses the partition's abstract and timing views when make reads it:
the partition's own views if they exist, else an estimate at 110 x 84 um. In a clean build folder they did
not exist yet, so the top was placed and routed around the estimate (``build/pigfish_arb/estimate``):
``u_sched_4`` stood at (175.056, 275.232) um, where the released top has it at (166.992, 258.768) um.
The power-source check, the first own check, then ran a new make, which read the real views, found the
top's stage stamps changed and rebuilt the top's first stages, while ``final.def`` and the GDS stayed
those of the estimate. The sign-off command read that layout with the real partition abstract: partitions
out of place in the GDS, pins that no wire reaches. Up to release 1.3, ``make signoff`` built the top in a
second make (inside ``make handoff``), which is why it never met this.

The run was stopped once the cause was clear; ECO 1's lane, which follows revision A's, had not started,
and the own checks of B0 and the grade were still running.

Fix (run R8)
------------

- ``make a-build`` builds the partition, then the top in a make of its own; ``make a-signoff`` and the
  revision A path of ``make handoff`` use it.
- ``make signoff`` builds revision A first, then runs revision A's checks and ECO 1 side by side, beside
  the grade and B0: four lanes, four cores for each sign-off run. ECO 1's keep-out check writes a log of
  its own, since revision A's runs the same check on the same top beside it.
