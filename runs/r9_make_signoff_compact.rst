R9: make signoff over every released design and the compact derivative, then make release
==========================================================================================

``make signoff`` in a clean checkout of commit c44d939 with an empty build folder, the compact derivative as
a fifth lane beside revision A with ECO 1, the 112G grade and revision B0 (three sign-off jobs each), then
``make release`` on its layouts. ``make signoff`` took 1 h 38 min.

Layouts
-------

Every final DEF, netlist and parasitics file of the released designs came out byte for byte as in run R8,
that is as released:

.. code-block:: text

   revision A   input_scheduler, pigfish_arb   = R8 = release 1.1 (c9c7a191..., 3aca0010...)
   ECO 1        input_scheduler, pigfish_arb   = R8 = run E2 (release 1.2.1)
   112G grade   input_scheduler, pigfish_arb   = R8 = run G4 (release 1.3)
   revision B0  input_scheduler, pigfish_arb   = R8 = run B3 (release 1.4)
   compact      input_scheduler, pigfish_arb   = run C2 (c12ebc4c..., 08063eea...)

B0's LEF abstracts equal revision A's. ``make handoff`` wrote B0's views to ``build/handoff/b0/`` and the
derivative's to ``build/handoff/compact/`` (manifests: "hand-off views of b0 at commit c44d939", "... of
compact at commit c44d939").

Sign-off (make signoff)
-----------------------

.. code-block:: text

   SIGNOFF OPEN input_scheduler (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN pigfish_arb (not signed off): 29 passed; open: levels
   SIGNOFF PASS input_scheduler_eco1: 30 passed
   SIGNOFF OPEN pigfish_arb_eco1 (not signed off): 30 passed; open: frozen
   SIGNOFF OPEN input_scheduler_112g (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN pigfish_arb_112g (not signed off): 29 passed; open: levels
   SIGNOFF PASS input_scheduler_b0: 29 passed
   SIGNOFF PASS pigfish_arb_b0: 30 passed
   SIGNOFF PASS input_scheduler_compact: 29 passed
   SIGNOFF PASS pigfish_arb_compact: 30 passed
   own checks:
     revision_a: failed: none
     eco1: failed: clock-arrivals
     112g: failed: none
     b0: failed: none
     compact: failed: routability

The derivative's recorded figures (run C2) were compared and held (check ``record``). Its own checks gave
the figures of run C2: grid stage 42 bump sites and drop 0.88 / 1.20 / 0.28%, flat timing setup +51.8 ps and
hold +8.6 ps, view check within 1.36 ps at SS, 0.76 ps at TT and 0.67 ps at FF, 19 of 19 targets, and
routability failing on the first routes alone (9,622 tracks against B0's 8,319), the miss listed in
``signoff/pending`` (row ``compact_routability``). ``make signoff`` exits 1 on that miss and on ECO 1's
listed clock arrivals.

The bump-site count of the grid-stage check was added after this run (commit after c44d939); on these
layouts, byte for byte the same in the working tree, it gives 42 sites (VDD 20, VSS 20, ``VDD_PLL`` 2) for both
B0 and the derivative.

Release bars (make release)
---------------------------

``make release`` on the same build folder, ten configurations four at a time, took 1 h 22 min:

.. code-block:: text

   SIGNOFF FAIL input_scheduler (not signed off): 28 passed; failed: mutants
   SIGNOFF FAIL pigfish_arb (not signed off): 29 passed; failed: levels
   SIGNOFF PASS input_scheduler_eco1: 30 passed
   SIGNOFF FAIL pigfish_arb_eco1 (not signed off): 30 passed; failed: frozen
   SIGNOFF FAIL input_scheduler_112g (not signed off): 28 passed; failed: mutants
   SIGNOFF FAIL pigfish_arb_112g (not signed off): 29 passed; failed: levels
   SIGNOFF PASS input_scheduler_b0: 29 passed
   SIGNOFF PASS pigfish_arb_b0: 30 passed
   SIGNOFF PASS input_scheduler_compact: 29 passed
   SIGNOFF PASS pigfish_arb_compact: 30 passed

Each FAIL is on an item listed in ``signoff/pending`` alone, as in run R8; ``make release`` exits 1 on them.
