R3: first release run of 1.1, stopped on the record check
=========================================================

R3 was ``make signoff`` in a clean checkout of commit 2a8d181, the first commit with capture timed at both
levels. Both layouts came out byte for byte equal to those of release 1.0 (runs S5 and T12), and capture
timing passed every item at SS, TT and FF at both levels. The sign-off command still failed both levels on
its record check, because the recorded figures were those of two modes:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
         fail exceptions: 4, recorded as 2 (within 0.02)
         fail timed_endpoints: 15396, recorded as 10264 (within 205)
   SIGNOFF FAIL input_scheduler (not signed off): 27 passed; failed: record; open: mutants
   FAIL  record       16 of 19 items passed, 0 s
         fail excepted_endpoints: 120, recorded as 80 (within 0.02)
         fail exceptions: 14, recorded as 12 (within 0.02)
         fail timed_endpoints: 16941, recorded as 11294 (within 226)
   SIGNOFF FAIL pigfish_arb (not signed off): 28 passed; failed: record; open: levels

The third mode adds its endpoints and exceptions to these counts; slack, power and areas did not move. The
timing checks of both levels were run again with ``--record`` on the same layouts, and commit 84cf88a holds
the new figures. The run was stopped during its own checks, which had passed up to the flat timing, and
``make release`` was not run on it. Run R4 repeats it on commit 84cf88a.
