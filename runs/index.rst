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
     - ``p1_partition_first_layout.rst``
   * - P2
     - input_scheduler
     - finish, views; grid reworked for IR
     - +43.9 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 40 edges
     - 0
     - 99.36 x 76.68
     - ``p2_partition_ir.rst``
   * - T1
     - pigfish_arb
     - global route
     - -174.0
     - -18506
     - -105.8
     - not read
     - not run
     - 268.76 x 334.80
     - ``t1_top_bus_stations.rst``
   * - T2
     - pigfish_arb
     - detailed route
     - +23.2 (global route)
     - 0
     - +11.4 (global route)
     - not read
     - 0
     - 268.76 x 334.80
     - ``t1_top_bus_stations.rst``
   * - T3
     - pigfish_arb
     - global route, trial on T2's tree
     - +26.4
     - 0
     - +12.0
     - 4 edges
     - not run
     - 268.76 x 334.80
     - ``t3_top_clock_cells_crosstalk.rst``
   * - T4
     - pigfish_arb
     - global route
     - +92.0
     - 0
     - +10.1
     - 6 edges
     - not run
     - 268.76 x 334.80
     - ``t4_top_clock_tree.rst``
   * - T5
     - pigfish_arb
     - finish; sign-off electrical failed
     - +117.9
     - 0
     - +6.5
     - not read
     - 0
     - 268.76 x 334.80
     - ``t5_top_scan_hold.rst``
   * - T6
     - pigfish_arb
     - finish, GDS, views
     - +50.5 (sign-off +66.2)
     - 0
     - +8.8 (sign-off +3.7)
     - 14 edges
     - 0
     - 268.76 x 334.80
     - ``t6_top_routed_eco.rst``
   * - T7
     - pigfish_arb
     - finish, GDS; static IR reworked
     - +79.3 (sign-off +95.5)
     - 0
     - +7.3 (sign-off +3.2)
     - 7 edges
     - 0
     - 275.67 x 344.52
     - ``t7_top_ir.rst``
   * - T8
     - pigfish_arb
     - finish, GDS; sign-off DRC failed in the partitions' memory rails
     - +76.7 (sign-off +94.5)
     - 0
     - +6.6 (sign-off +4.5)
     - 3 edges
     - 0
     - 275.67 x 344.52
     - ``t8_top_pin_tracks.rst``
   * - S1
     - input_scheduler
     - whole sign-off: OPEN (mutants)
     - +53.5
     - 0
     - +6.5
     - not read
     - 0
     - 102.82 x 79.11
     - ``s1_partition_signoff.rst``
   * - S2
     - pigfish_arb
     - whole sign-off: FAIL (gatesim, two DRC rules)
     - +95.5
     - 0
     - +3.2
     - 7 edges
     - 0 (router); 3,106 deck markers
     - 275.67 x 344.52
     - ``s2_top_signoff.rst``
