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
