P3 and P4: the partition outline from the measured growth
=========================================================

Run S1 signed the partition off at 51.98% utilization against the 53% target, on a die of 102.816 x
79.110 um (8,134 um2) where the specification's die-area goal is 8,030 um2. The floorplan scales the
synthesized cells, counted with their scan twins, by a growth allowance for repair, hold cells and the clock
tree. That allowance was 15%, and the layout needed less.

P3 set the allowance to the 13.9% that S1 had measured. The outline then came out only 0.43 um narrower,
because both sides were rounded up, the width to 0.432 um steps and the height to whole rows:

.. code-block:: text

   outline: die 102.384 x 79.110 um, core 100.656 x 76.950 um, planned utilization 52.7% (cells 1964.0, macros 2062.0, taps 58.0 um2)
   PASS  utilization/partition        52.6% of a 100.7 x 77.0 um core, cells, taps and macros (52 to 54%)

Measured against the floorplan's own basis of 1,724 um2, the routed cells of P3 are 1,954 um2, a growth of
13.3%. P4 uses that figure and rounds each side that the area sets down to its step, so that utilization
lands just above the target. The memory row and the port pins still fit, and the script keeps a side at its
structural minimum where that is larger.

.. code-block:: text

   outline: die 101.952 x 78.570 um, core 100.224 x 76.410 um, planned utilization 53.2% (cells 1953.6, macros 2062.0, taps 57.8 um2)
   PASS  utilization/partition        53.1% of a 100.2 x 76.4 um core, cells, taps and macros (52 to 54%)

.. list-table::
   :header-rows: 1

   * - Run
     - Growth
     - Rounding
     - Die (um)
     - Die area (um2)
     - Utilization
     - Flow setup / hold WNS (ps)
   * - S1
     - 1.15
     - up
     - 102.816 x 79.110
     - 8,134
     - 51.98%
     - sign-off +53.5 / +6.5
   * - P3
     - 1.139
     - up
     - 102.384 x 79.110
     - 8,100
     - 52.6%
     - +10.4 / +1.7
   * - P4
     - 1.133
     - down where the area sets a side
     - 101.952 x 78.570
     - 8,010
     - 53.1%
     - +11.6 / +6.7

Both runs also carry the partition's new scan-pin budget of 840 ps in ``func`` and the assertion guard that
arms after eight reset edges. Neither changes the logic: the assertions and their guard registers have no
load, and the synthesized netlist holds none of them. The flow's own setup figure comes from its last repair with estimated parasitics, and sign-off's is
read from the extracted layout, so the two columns are not comparable.

Sign-off (run S3)
-----------------

The whole sign-off command ran on P4. 27 checks passed, mutants stayed open at 25 of 30, and the record check
failed because setup slack fell below the recorded figure by more than its tolerance:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
         fail setup_slack_ns: 0.015844, recorded as 0.053491 (within 0.0241)
   SIGNOFF FAIL input_scheduler (not signed off): 27 passed; failed: record; open: mutants

The worst path now starts at a scan pin. With 840 ps outside, ``scan_in[3]`` reaches the first flop of its
chain through the eight hold buffers that the ``-50`` ps hold budget needs at FF, and meets setup by 15.8 ps
at SS. The worst path without a scan pin, ``req_valid[1]`` into ``request_ready`` of port 1, has +60.9 ps.
The new figure is recorded by the next whole run (S5).
