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
     - :doc:`p1_partition_first_layout`
   * - T1
     - pigfish_arb
     - global route
     - -174.0
     - -18506
     - -105.8
     - not read
     - not run
     - 268.76 x 334.80
     - :doc:`t1_top_bus_stations`
   * - T2
     - pigfish_arb
     - detailed route
     - +23.2 (global route)
     - 0
     - +11.4 (global route)
     - not read
     - 0
     - 268.76 x 334.80
     - :doc:`t1_top_bus_stations`
