G3: first clean run of the 112G grade in the released outline
==============================================================

``make 112g-signoff GRADE_SIGNOFF_ARGS=--record`` in a clean checkout of commit 5114373, with an empty build
folder: both levels of the grade from synthesis to GDS with the fixes of run G2 (the released partition
outline, the top's ECO hold margin of 24 ps), the sign-off command on both grade configurations and the
own checks with the grade's files.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN input_scheduler_112g (not signed off): 27 passed; open: mutants
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF OPEN pigfish_arb_112g (not signed off): 28 passed; open: levels
   figures: die_area_um2=8010.4 (partition) and 93787 (top), setup_slack_ns=0.014403 and 0.07416,
            hold_slack_ns=0.012851 and 0.019493, power_mw=33.251 and 276.8

Both levels met timing at 1.1377 ns in every mode and corner, the die-area goals, DRC, LVS, IR drop,
equivalence of the grade's netlists with its patched RTL, the bench with 16 grants per slot, coverage and
gate-level simulation. The partition's open item is its mutant score, the same five kinds of survivor as
in the released design (``signoff/pending``); the top's levels check follows it.

Own checks
----------

Four-state power-up, 72 random-start runs, scan shift of the partition and of all 36 chains, the capture
cycle and its self-test, flat timing (setup +25.3 ps at SS, hold +13.5 ps at FF, every partition pin
within its budget), the view check at SS, TT and FF and its self-test, and the PLL keep-out and its
self-test passed.

The target check stopped:

.. code-block:: text

   Missing: build/pigfish_arb/estimate/input_scheduler.lef is missing

It asked the Makefile for the partition's LEF without the grade's build folder, so it looked in the
released one, which a clean checkout of the grade does not have. It now takes ``--build``, and ``make
112g-signoff`` passes the grade's folder. Run by hand on the same layouts with that fix, it failed two of
19 targets:

.. code-block:: text

   FAIL  clock_balance/func_slow      spine registers at 475.2 ps, partitions 483.3 to 508.4, worst u_sched_4 +33.1 ps (within 30 ps)
   PASS  clock_balance/func_fast      spine registers at 290.5 ps, partitions 288.5 to 300.2, worst u_sched_5 +9.8 ps (within 30 ps)
   FAIL  clock_balance/shift_slow     spine registers at 638.6 ps, partitions 646.7 to 671.8, worst u_sched_4 +33.1 ps (within 30 ps)

Cause
-----

The grade's partition view gives a longest clock insertion of 248 ps at SS against 206 ps in the released
view (the grade's partition skew is 26.7 ps against 16.8), and the tree builder, which balances a
partition's clock pin by that longest insertion, built the spine's registers later: 536 ps at the tree
stage against 437.7 ps in the released top. The stage that then delays each partition's clock pin to
``BLOCK_INSERTION`` (200 ps) below the spine's mean added 2 to 4 ``BUFx4_ASAP7_75t_L`` of about 28 ps each,
where the released top needed none, and stops only once a pin lies within 10 ps of its target, so the
pins ended 334 to 352 ps against a target of 336 ps. On the routed layout the partitions' registers then
lay 8 to 33 ps after the spine's at SS, and -2 to +10 ps at FF.

The grade's partition has a mean insertion of 207.4 ps at SS (target check, clock_skew/partition), not the
released 201 ps. The grade's top now delays the pins to 207 ps below the spine's mean
(``flow/top/top.mk``). At the tree stage that took one buffer off the pins of ``u_sched_0``, ``u_sched_2``,
``u_sched_4`` and ``u_sched_5``, which now lie at 319 to 344 ps against a target of 329 ps; the released top
is unchanged. Run G4 takes the grade through the whole flow again with this change.
