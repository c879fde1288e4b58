Runs
====

Each row is one run of the layout flow that decided something. Slack is at the SS corner with 5% OCV and
the specification's uncertainty, in ps. Overflow counts global-route tiles over capacity, DRC counts
detailed-router violations, and area is the die. The records below give the reports' lines, the cause
and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Die (um)
     - Record
   * - P1
     - input_scheduler
     - finish, views
     - +131.0
     - 0
     - +13.6
     - 13 tiles
     - 0
     - 99.36 x 76.68
     - P1: first layout of input_scheduler
   * - P2
     - input_scheduler
     - finish, views; grid reworked for IR
     - +43.9 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 40 edges
     - 0
     - 99.36 x 76.68
     - P2: static IR drop of input_scheduler
   * - T1
     - pigfish_arb
     - global route
     - -174.0
     - -18506
     - -105.8
     - not read
     - not run
     - 268.76 x 334.80
     - T1 and T2: bus stations at the die edges
   * - T2
     - pigfish_arb
     - detailed route
     - +23.2 (global route)
     - 0
     - +11.4 (global route)
     - not read
     - 0
     - 268.76 x 334.80
     - T1 and T2: bus stations at the die edges
   * - T3
     - pigfish_arb
     - global route, trial on T2's tree
     - +26.4
     - 0
     - +12.0
     - 4 edges
     - not run
     - 268.76 x 334.80
     - T3: kit cells for the clock mux, no crosstalk buffers
   * - T4
     - pigfish_arb
     - global route
     - +92.0
     - 0
     - +10.1
     - 6 edges
     - not run
     - 268.76 x 334.80
     - T4: the core clock tree against the partitions' insertion delay
   * - T5
     - pigfish_arb
     - finish; sign-off electrical failed
     - +117.9
     - 0
     - +6.5
     - not read
     - 0
     - 268.76 x 334.80
     - T5: spine scan chains, hold repair and the scan_en tree
   * - T6
     - pigfish_arb
     - finish, GDS, views
     - +50.5 (sign-off +66.2)
     - 0
     - +8.8 (sign-off +3.7)
     - 14 edges
     - 0
     - 268.76 x 334.80
     - T6: routed top, ECO rounds and the final files
   * - T7
     - pigfish_arb
     - finish, GDS; static IR reworked
     - +79.3 (sign-off +95.5)
     - 0
     - +7.3 (sign-off +3.2)
     - 7 edges
     - 0
     - 275.67 x 344.52
     - T7: static IR drop of the top
   * - T8
     - pigfish_arb
     - finish, GDS; sign-off DRC failed in the partitions' memory rails
     - +76.7 (sign-off +94.5)
     - 0
     - +6.6 (sign-off +4.5)
     - 3 edges
     - 0
     - 275.67 x 344.52
     - T8: partition pins and the top's M4 tracks
   * - S1
     - input_scheduler
     - whole sign-off: OPEN (mutants)
     - +53.5
     - 0
     - +6.5
     - not read
     - 0
     - 102.82 x 79.11
     - S1: sign-off of input_scheduler
   * - S2
     - pigfish_arb
     - whole sign-off: FAIL (gatesim, two DRC rules)
     - +95.5
     - 0
     - +3.2
     - 7 edges
     - 0 (router); 3,106 deck markers
     - 275.67 x 344.52
     - S2: sign-off of pigfish_arb
   * - P3
     - input_scheduler
     - finish, views; growth 1.139
     - +10.4
     - 0
     - +1.7
     - not read
     - 0
     - 102.38 x 79.11
     - P3 and P4: the partition outline from the measured growth
   * - P4
     - input_scheduler
     - finish, views; outline rounded down
     - +11.6
     - 0
     - +6.7
     - not read
     - 0
     - 101.95 x 78.57
     - P3 and P4: the partition outline from the measured growth
   * - S3
     - input_scheduler
     - whole sign-off of P4: FAIL (record), OPEN (mutants)
     - +15.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57
     - P3 and P4: the partition outline from the measured growth
   * - T9
     - pigfish_arb
     - finish, GDS, on P4
     - +69.1
     - 0
     - +7.4
     - not read
     - 0
     - 273.94 x 342.36
     - T9: the top on the partition of run P4
   * - S4
     - pigfish_arb
     - whole sign-off of T9: FAIL (ir), OPEN (drc, levels)
     - +79.4 (sign-off)
     - 0
     - +0.5 (sign-off)
     - not read
     - 0 (router); 3,090 deck markers
     - 273.94 x 342.36
     - T9: the top on the partition of run P4
   * - P5
     - input_scheduler
     - finish, views; memory rail vias
     - +11.6
     - 0
     - +6.7
     - not read
     - 0
     - 101.95 x 78.57
     - P5: via plates on the partition's memory rails
   * - T10
     - pigfish_arb
     - finish, GDS; spine M5 every 2.7 um, hold margin 12 ps, on P5
     - +77.2
     - 0
     - +13.4
     - 8 edges
     - 0
     - 273.94 x 342.36
     - T10: spine straps beside the PLL, hold margin, and the partition of run P5
   * - S5
     - input_scheduler
     - whole sign-off of P5: OPEN (mutants)
     - +15.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57
     - S5 to S7: sign-off of both levels
   * - S6
     - pigfish_arb
     - whole sign-off of T10: OPEN (levels); own skew target failed
     - +97.6 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 8 edges
     - 0
     - 273.94 x 342.36
     - S5 to S7: sign-off of both levels
   * - T11
     - pigfish_arb
     - finish, GDS; tree bound 15 ps
     - +57.3
     - 0
     - +12.4
     - not read
     - 0
     - 273.94 x 342.36
     - T11: the top's clock skew
   * - S7
     - pigfish_arb
     - whole sign-off of T11: OPEN (levels)
     - +76.0 (sign-off)
     - 0
     - +11.7 (sign-off)
     - not read
     - 0
     - 273.94 x 342.36
     - S5 to S7: sign-off of both levels
   * - R1
     - input_scheduler
     - release run, clean checkout of 5d92e5d: OPEN; with the release bars FAIL (mutants)
     - +15.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57
     - R1: first release run
   * - R1
     - pigfish_arb
     - release run, clean checkout of 5d92e5d: OPEN; with the release bars FAIL (levels)
     - +76.0 (sign-off)
     - 0
     - +11.7 (sign-off)
     - not read
     - 0
     - 273.94 x 342.36
     - R1: first release run
   * - T12
     - pigfish_arb
     - whole sign-off: OPEN (levels); leaf buffers of the earliest registers to RVT, skew 26.9 ps
     - +75.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 273.94 x 342.36
     - T11: the top's clock skew
   * - R2
     - input_scheduler
     - release run of 1.0, clean checkout of 5216188: OPEN; with the release bars FAIL (mutants)
     - +15.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57
     - R2: release run of 1.0
   * - R2
     - pigfish_arb
     - release run of 1.0, clean checkout of 5216188: OPEN; with the release bars FAIL (levels)
     - +75.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 273.94 x 342.36
     - R2: release run of 1.0
   * - R3
     - both
     - release run attempt of 1.1, clean checkout of 2a8d181: FAIL (record, the figures of two modes)
     - +15.8 and +75.3 (sign-off)
     - 0
     - +10.3 and +10.3 (sign-off)
     - not read
     - 0
     - as R2
     - R3: first release run of 1.1, stopped on the record check
   * - R4
     - input_scheduler
     - release run of 1.1, clean checkout of 84cf88a: OPEN; with the release bars FAIL (mutants)
     - +15.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57
     - R4: release run of 1.1
   * - R4
     - pigfish_arb
     - release run of 1.1, clean checkout of 84cf88a: OPEN; with the release bars FAIL (levels)
     - +75.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 273.94 x 342.36
     - R4: release run of 1.1
   * - R5
     - both
     - make signoff in a clean checkout of 63b543d, after ECO 1's files joined the project: OPEN (mutants; levels), as R4
     - +15.8 and +75.3 (sign-off)
     - 0
     - +10.3 and +10.3 (sign-off)
     - not read
     - 0
     - as R4
     - E1: ECO 1, the buffer limit per port
   * - E1
     - input_scheduler
     - ECO 1 on the routed partition of 1.1, make eco1-signoff in a clean checkout of 3413dac: OPEN (goals: setup)
     - +14.5 (sign-off)
     - 0
     - +10.5 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57
     - E1: ECO 1, the buffer limit per port
   * - E1
     - pigfish_arb
     - the released top around the ECO'd partition: OPEN (frozen, a fault of the command; levels)
     - +75.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 273.94 x 342.36
     - E1: ECO 1, the buffer limit per port
   * - E2
     - input_scheduler
     - ECO 1 with its clock on a tap and the fanout buffer sized up, make eco1-signoff in a clean checkout of 5114373: PASS; with the release bars PASS
     - +15.9 (sign-off)
     - 0
     - +10.6 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57
     - E2: ECO 1 clock balance (release 1.2.1)
   * - E2
     - pigfish_arb
     - the released top around the ECO'd partition: OPEN (frozen, a fault of the command); with the release bars FAIL (frozen only)
     - +75.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - not read
     - 0
     - 273.94 x 342.36
     - E2: ECO 1 clock balance (release 1.2.1)
   * - G1
     - both
     - 112G grade at 1.1377 ns with the released settings, routed, slack by class read: partition scan and request inputs short
     - -23.6 (partition scan inputs, flow's extraction)
     - not read
     - -4.3
     - not read
     - 0
     - 102.38 x 79.11
     - G1: the 112G grade laid out with the released settings
   * - G2
     - input_scheduler
     - 112G grade with its own scan budgets, routed and signed off: timing met, goals failed (die area 8,099.6 um2)
     - +15.1 (sign-off)
     - 0
     - +11.2 (sign-off)
     - not read
     - 0
     - 102.38 x 79.11
     - G2: the 112G grade with its own scan budgets, and the outline
   * - G3
     - input_scheduler
     - 112G grade in the released outline, make 112g-signoff in a clean checkout of 5114373: OPEN (mutants)
     - +14.4 (sign-off)
     - 0
     - +12.9 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57
     - G3: first clean run of the 112G grade in the released outline
   * - G3
     - pigfish_arb
     - 112G grade top around the grade's partitions: OPEN (levels); own target check failed (clock balance +33.1 ps at SS)
     - +74.2 (sign-off)
     - 0
     - +19.5 (sign-off)
     - not read
     - 0
     - 273.94 x 342.36
     - G3: first clean run of the 112G grade in the released outline
   * - G4
     - input_scheduler
     - release run of the 112G grade, make 112g-signoff in a clean checkout of c6a25df: OPEN (mutants); every own check passed
     - +14.4 (sign-off)
     - 0
     - +12.9 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57
     - G4: release run of the 112G grade (release 1.3)
   * - G4
     - pigfish_arb
     - the grade's top with its partition clock pins at 207 ps below the spine: OPEN (levels); clock balance +22.0 and -15.3 ps
     - +53.4 (sign-off)
     - 0
     - +19.5 (sign-off)
     - not read
     - 0
     - 273.94 x 342.36
     - G4: release run of the 112G grade (release 1.3)
   * - R6
     - both
     - make signoff in a clean checkout of 76d4039, after releases 1.2.1 and 1.3: OPEN (mutants; levels), as R4; layouts byte for byte as release 1.1
     - +15.8 and +75.3 (sign-off)
     - 0
     - +10.3 and +10.3 (sign-off)
     - not read
     - 0
     - as R4
     - R6: the released design rebuilt and signed off at the end of releases 1.2.1 and 1.3
   * - B1
     - both
     - flat timing of release 1.1's layouts (run R6) in ``shift`` with revision B0's constraints: every ``scan_en`` end timed; the top's ``scan_en`` tree 143 ps over a partition's shift budget; the check fails on the released constraints
     - +1,028.8 (flat, shift)
     - 0
     - +3.6 (flat, shift FF)
     - not read
     - 0
     - as R4
     - B1: revision B0's constraints on revision A's layouts
   * - B2
     - both
     - revision B0's first layout: partition FAIL on the record of figures only; top flat hold -2.2 ps at FF from ``bus_in`` (repaired to 12 ps); reset crossing unlisted in ``shift``
     - +7.7 and +40.3 (flow)
     - 0
     - +7.9 and +12.9 (flow); -2.2 (flat)
     - 202 and 82 tracks after repair (detailed routing clean)
     - 0
     - 101.95 x 78.57 and 273.94 x 342.36
     - B2: revision B0's first layout
   * - B3
     - both
     - revision B0 with the top's last hold repair at 24 ps: both levels SIGNOFF PASS with figures recorded; every own check passes
     - +22.5 and +49.0 (sign-off)
     - 0
     - +7.3 and +20.5 (sign-off)
     - not read
     - 0
     - 101.95 x 78.57 and 273.94 x 342.36
     - B3: revision B0 signed off, figures recorded
   * - R7
     - all
     - first ``make signoff`` over every released design, clean checkout of 68c5e0c: B0 PASS at both levels (layouts as B3), the grade as release 1.3; revision A's top built around the estimated partition views and FAIL; stopped
     - as B3 (B0)
     - 0
     - as B3 (B0)
     - not read
     - 0
     - as R4 and B3
     - R7: make signoff over every released design, first attempt
   * - R8
     - all
     - ``make signoff`` over every released design in a clean checkout of 4b711cf, then ``make release``: every layout byte for byte as released; revision A OPEN (mutants; levels), ECO 1 PASS and OPEN (frozen, tool), the grade OPEN (mutants; levels), B0 PASS at both levels; own checks all pass but ECO 1's listed clock arrivals
     - as R4, E2, G4 and B3
     - 0
     - as R4, E2, G4 and B3
     - not read
     - 0
     - as R4 and B3
     - R8: make signoff and make release over every released design
   * - C1
     - input_scheduler, both
     - compact derivative: partition at 267 rows with densities 0.78, 0.75, 0.70, 0.66 and at 271, 275 and 279 rows; M8 edge straps of the top; density 0.66 kept, first-route overflow above B0's at every outline
     - +11.4 (flow, 0.66)
     - 0
     - +5.7 (flow, 0.66)
     - 9,622 tracks first routes, 143 after repair (B0 8,319 / 228)
     - 0 (partition); 2 on the first top, then 0
     - 98.06 x 74.25 and 266.17 x 325.08
     - C1: the compact derivative's outline, placement density and power grid
   * - C2
     - both
     - compact derivative, partition clock pins at 185 ps with the nearer count: both levels SIGNOFF PASS with figures recorded; every own check passes but routability's first routes
     - +15.0 and +59.4 (sign-off)
     - 0
     - +4.9 and +18.7 (sign-off)
     - as C1 (partition)
     - 0
     - 98.06 x 74.25 and 266.17 x 325.08
     - C2: the compact derivative signed off, against revision B0
   * - R9
     - all
     - ``make signoff`` over every released design and the compact derivative in a clean checkout of c44d939, then ``make release``: every released layout byte for byte as in R8, the derivative's as C2; verdicts as R8 and the derivative PASS at both levels; own checks all pass but ECO 1's listed clock arrivals and the derivative's listed first-route overflow
     - as R8 and C2
     - 0
     - as R8 and C2
     - as C2 (derivative)
     - 0
     - as R8 and C2
     - R9: make signoff over every released design and the compact derivative, then make release
   * - R10
     - pigfish_arb_eco1
     - the sign-off command's frozen check of ECO 1's top alone, version 1.6d, on R9's layouts: still refused (start layout equal to the final one)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as R9
     - R10: ECO 1's frozen check tried again
   * - R11
     - input_scheduler_b0, pigfish_arb_b0, input_scheduler_compact, pigfish_arb_compact
     - the PLL control path mended (toggle after the reset, control register reset on a ``ref_clk`` edge, lock wire bounded by a clock of its own); both designs laid out again from a clean checkout of 85ce6ea, signed off with figures recorded, then ``make release``; partitions byte for byte as R9
     - +70.6 (B0 top), +54.4 (compact top)
     - 0
     - +20.3 (B0 top), +22.6 (compact top)
     - as R9 (partitions)
     - 0
     - 273.94 x 342.36 and 266.17 x 325.08
     - R11: the PLL control path of revision B0 and the compact derivative
   * - R12
     - pigfish_arb_eco1
     - the sign-off command's frozen check of ECO 1's top alone, version 1.6d, on revision A and ECO 1 rebuilt: still refused; revision A's DEFs byte for byte as released
     - not run
     - not run
     - not run
     - not run
     - not run
     - as R9
     - R12: ECO 1's frozen check tried again
