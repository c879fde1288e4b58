R4: release run of 1.1
======================

R4 is ``make signoff`` in a clean checkout of commit 84cf88a, followed by ``make release`` at both levels on
the layouts it built. Release 1.1 adds the scan ``capture`` mode to the constraints, the sign-off
configurations and the own checks, and changes no RTL and no layout. Both final DEFs came out byte for byte
equal to those of runs S5 (partition) and T12 (top), as in R2. ``make signoff`` took 64 minutes on 15 cores,
other runs sharing the machine, and ``make release`` ran both levels side by side in 29 minutes.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN input_scheduler (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pigfish_arb (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

The partition is open on its mutant score alone (25 of 30 against 26, the same five survivors as in R2), and
the top on the partition's verdict alone. With the release bars both fail on these items, as in R2:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1053 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL input_scheduler (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL pigfish_arb (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Capture timing
--------------

``capture`` needs no repair. Hold in ``capture`` is the problem of ``func``: the tree after the bypass mux is
shared, and ``test_mode`` only switches the mux and masks the reset request. Setup has 10 ns. The sign-off
command's items in ``capture`` (TT between them in every case):

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - setup, SS
     - +6,155.9 ps, ``req_valid[1]`` to the request ready register
     - +1,029.5 ps, the settings word into the ``ref_clk`` domain, held to one core period
   * - output setup, SS
     - +6,145.6 ps, ``pll_settings[7]``
     - +6,487.8 ps, ``scan_out[3]``
   * - hold, FF
     - +10.3 ps, the same path as in ``func``
     - +10.3 ps, ``bus_in[220]`` to the south bus station, as in ``shift``
   * - removal, FF
     -
     - +32.7 ps, the core reset synchroniser to the scheduling reset

Flat timing of both levels in ``capture`` gives the figures of ``shift``: setup +1,028.8 ps (SS) and
+1,121.1 ps (FF), hold +11.1 ps (SS) and +4.6 ps (FF), and every partition pin inside its 3.4 ns budget, the
narrowest ``u_sched_4/scan_in[0]`` with 3,204.0 ps used at SS. ``func`` keeps +85.7 ps and +10.5 ps.

Own checks
----------

.. code-block:: text

   ok scan-capture          scan capture: PASS (3779 bits compared in 7 groups)
   ok scan-capture-damaged  scan capture self-test: PASS (scan_en held high at the capture edge, 2145 of 3779 bits mismatch)
   ok flat-timing           func, shift and capture at SS and FF
   ok view-check-tt         input_scheduler +0.57 ps at req_ready[0], pigfish_arb +0.81 ps at scan_out[16]
   ok view-check-damaged-tt the 20 ps shift of req_valid[1] in the TT view reported alone
   failed: none

The capture cycle compared 512 bits of request words whose gate the loaded ``request_ready`` opened, 512 of
words whose gate stayed closed, both bus stations (544 bits each), 96 bits of class offset entries whose
gate the loaded state opened and 1,440 of entries whose gate stayed closed, and 131 reset stage bits, all
equal to the values that the RTL gives. The view check at SS and FF gave the figures of R2.

Not checked
-----------

The capture cycle runs without timing, and it compares only the listed registers. The memories and the
``ref_clk`` domain take no part in it.
