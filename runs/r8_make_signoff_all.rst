R8: make signoff and make release over every released design
============================================================

``make signoff`` in a clean checkout of commit 4b711cf with an empty build folder, then ``make release`` in
the same checkout. Revision A was built first (partition, then the top in a make of its own); revision A's
checks, ECO 1 on revision A's database, the 112G grade and revision B0 then ran side by side, four cores
for each sign-off run.

Layouts
-------

Every final DEF, netlist and parasitics file came out byte for byte as released:

.. code-block:: text

   revision A   input_scheduler, pigfish_arb   = release 1.1 (SHA-256 of run E2: c9c7a191..., 3aca0010...)
   ECO 1        input_scheduler, pigfish_arb   = run E2 (release 1.2.1)
   112G grade   input_scheduler, pigfish_arb   = run G4 (release 1.3)
   revision B0  input_scheduler, pigfish_arb   = run B3 (release 1.4)

B0's LEF abstracts of both levels equal revision A's in the same build folder, and ``make handoff``
wrote B0's views (manifest: "hand-off views of b0 at commit 4b711cf").

Sign-off (make signoff)
-----------------------

.. code-block:: text

   SIGNOFF OPEN input_scheduler (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN pigfish_arb (not signed off): 29 passed; open: levels
   SIGNOFF PASS input_scheduler_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN pigfish_arb_eco1 (not signed off): 30 passed; open: frozen
   SIGNOFF OPEN input_scheduler_112g (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN pigfish_arb_112g (not signed off): 29 passed; open: levels
   SIGNOFF PASS input_scheduler_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pigfish_arb_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each verdict is its release's: revision A open on the partition's mutant score and the top's levels check
behind it; ECO 1's partition signed off, its top open only on the 'tool:' frozen row (the command, version
1.6d, still refuses a start layout equal to the final one); the grade open on the same two items as
revision A; and B0 signed off at both levels, its recorded figures compared.

Own checks (make signoff)
-------------------------

``make signoff`` ended with the summary below and exited 1, on ECO 1's listed clock arrival miss alone; it
took 2 h 11 min with four designs side by side.

.. code-block:: text

   own checks:
     revision_a: failed: none (exit status 0; build/signoff-designs/revision_a.log)
     eco1: failed: clock-arrivals (exit status 2; build/signoff-designs/eco1.log)
     112g: failed: none (exit status 0; build/signoff-designs/112g.log)
     b0: failed: none (exit status 0; build/signoff-designs/b0.log)
   make: *** [Makefile:140: signoff] Error 1

- Revision A: every own check passed, as in runs R4 and R6.
- ECO 1: the clock arrival check failed as listed in ``signoff/pending`` (row ``clock_arrivals``), with
  release 1.2.1's figures: worst released register +3.19 ps at SS, 715 of 2,268 over 0.5 ps. Every other
  check passed, the top-as-released comparison included.
- The 112G grade: every own check passed, as in run G4.
- Revision B0: every own check passed with run B3's figures: flat timing in every mode at SS and FF with
  ``scan_en`` timed in ``shift`` (setup +44.4 ps, hold +9.8 ps; 19,746 select pins and 192 clock-gate test
  inputs timed, hold 13.0 and 74.0 ps at FF), scan shift and capture (3,971 bits) and the capture
  self-test, four-state power-up, 72 of 72 random-start runs, the view check at SS, TT and FF (largest
  difference 1.44 ps) and its self-test, the PLL keep-out and its self-test, and 19 of 19 targets.

Release bars (make release)
---------------------------

``make release`` in the same checkout, four configurations at a time with four cores each:

.. code-block:: text

   SIGNOFF FAIL input_scheduler (not signed off): 28 passed; failed: mutants
   SIGNOFF FAIL pigfish_arb (not signed off): 29 passed; failed: levels
   SIGNOFF PASS input_scheduler_eco1: 30 passed
   SIGNOFF FAIL pigfish_arb_eco1 (not signed off): 30 passed; failed: frozen
   SIGNOFF FAIL input_scheduler_112g (not signed off): 28 passed; failed: mutants
   SIGNOFF FAIL pigfish_arb_112g (not signed off): 29 passed; failed: levels
   SIGNOFF PASS input_scheduler_b0: 29 passed
   SIGNOFF PASS pigfish_arb_b0: 30 passed

Revision B0 passes the release bars at both levels; the other configurations fail them on their listed
open items alone (revision A's and the grade's mutants and levels, ECO 1's frozen 'tool:' row), so
``make release`` exits 1. B0's bars had passed on run R7's layouts as well, which are byte for byte
these. ``make release`` took 1 h 39 min beside the end of ``make signoff``'s own checks.
