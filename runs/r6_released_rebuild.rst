R6: the released design rebuilt and signed off at the end of releases 1.2.1 and 1.3
===================================================================================

``make signoff`` in a clean checkout of commit 76d4039, with an empty build folder, after the changes of
releases 1.2.1 and 1.3 (the partition floorplan's optional outline, the grade's settings, the own checks'
new options).

.. code-block:: text

   SIGNOFF OPEN input_scheduler (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pigfish_arb (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   ok power-sources ok signoff-input_scheduler ok signoff-pigfish_arb ok four-state ok random-starts
   ok scan-shift-input_scheduler ok scan-shift-pigfish_arb ok scan-capture ok scan-capture-damaged
   ok flat-timing ok view-check ok view-check-tt ok view-check-ff ok view-check-damaged ok view-check-damaged-tt
   ok pll-keep-out ok pll-keep-out-damaged ok targets
   failed: none

The verdicts are those of release 1.1 (run R4), and the sign-off command's record check, which compares
each figure with runs/signoff.csv, passed at both levels. The final DEF, netlist and parasitics of both
levels are byte for byte those of the clean checkout of release 1.1 (commit 84cf88a) built beside run E2,
whose SHA-256 sums that record gives. Own checks: 72 of 72 random starts, scan capture of 3,779 bits in 7
groups, flat timing setup +85.7 ps and hold +10.5 ps, and 19 of 19 targets.
