C2: the compact derivative signed off, against revision B0
==========================================================

The compact derivative's layouts of the flow at commit 54df97e (partition density 0.66, run C1; partition clock
pins at the compact partition's 185 ps insertion with the nearer buffer count), signed off in the working
tree with ``--record`` (figures in ``runs/signoff.csv``), with every own check of ``make compact-signoff``.
B0's figures are those of run B3.

An earlier top of the same partition, with the released 200 ps and the first buffer count within 10 ps, also
gave SIGNOFF PASS at the top level, but failed flat timing:

.. code-block:: text

   func_slow: 1 weight_output pins use more than 540 ps outside, up to 558.5 at u_sched_1/weight_output[2]
   shift_fast: hold WNS -3.9 ps
   capture_fast: hold WNS -3.9 ps
   mean clock arrival (ps), func_slow: spine 469.72, u_sched_0 474.04, u_sched_1 443.95, ... u_sched_6 485.44

The tree's delay buffers came in steps of 25 to 37 ps and stopped at the first count within 10 ps below the
target, so the partitions' clock pins lay from 8 ps short of the target to 16 ps past it, and after routing
their registers lay from 26 ps before the spine's to 16 ps after at SS. u_sched_1, the earliest, lost 26 ps of
its input budgets; its ``weight_output[2]`` is driven from the spine's weight register through a chain of
``INVx1`` cells with 178 ps slew, which the top's flow leaves alone because the path meets the period with
306 ps to spare. The top's flow does not hold the partition pins to their budgets; flat timing checks them.
At FF the whole block's mean arrival, from which the bus ports count, lay early enough for ``bus_in`` hold to
miss. With the compact partition's own insertion of 185.4 ps (its sign-off figure) as the target and the
nearer of the last two counts, the pins lie from 6 ps short to 10 ps past the target, the partitions' registers
from 0.5 ps before the spine to 15.9 ps after at SS and 5.6 to 11.6 ps before at FF, and flat timing passes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS input_scheduler_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pigfish_arb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the release bars (``signoff run --release``, after the figures were recorded, on the same layouts):

.. code-block:: text

   SIGNOFF PASS input_scheduler_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pigfish_arb_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks: power sources, grid-stage drop and its damaged case, four-state power-up, 72 random starts, scan
shift of the partition and all 36 chains, the capture cycle and its self-test, flat timing with ``scan_en``
timed, the view check at SS, TT and FF and its self-test, the PLL keep-out and its self-test, and 19 of 19
targets pass. The routability check against B0 fails on the overflow of the first routes (9,622 against
8,319 tracks), the listed miss of run C1.

The derivative against B0
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (B3)
     - compact (C2)
   * - partition die / core
     - 101.952 x 78.570 um, 8,010 um2 / 7,658 um2
     - 98.064 x 74.250 um, 7,281 um2 / 6,945 um2 (goal 7,300)
   * - top die
     - 273.942 x 342.360 um, 93,787 um2
     - 266.166 x 325.080 um, 86,525 um2 (goal 87,000), aspect 0.819
   * - partition utilization; row area filled
     - 53.7%; 49.9%
     - 59.2%; 60.2%
   * - partition global-route overflow: first routes / after the router's iterations / after repair
     - 8,319 / 188 / 228 tracks
     - 9,622 / 23 / 143 tracks; none over the real capacity; detailed route clean
   * - top global-route overflow: first routes / after repair
     - 10,087 / 10 tracks
     - 17,351 / 10 tracks; detailed route clean
   * - bump sites
     - 42 (40 core, 2 ``VDD_PLL``)
     - 42 (40 core, 2 ``VDD_PLL``)
   * - partition setup, ``func`` SS
     - +22.5 ps, ``scan_in[0]`` to ``u_engine.queue_valid[54]``
     - +15.0 ps, ``req_data[114]`` to ``g_port[1].u_intake.request_ready``
   * - partition hold, FF
     - +7.3 ps, ``scan_en`` to a select pin (``shift``); +9.9 ps in ``func``
     - +4.9 ps, ``scan_en`` to ``u_length.length[277]`` select pin (``shift``); +8.2 ps in ``func``, a grant
       register to a request word's scan input
   * - partition output setup / hold
     - +71.4 ps (``scan_out[2]``) / +41.0 ps
     - +48.7 ps (``scan_out[1]``) / +31.3 ps (``grant_data[18]``)
   * - top setup, ``func`` SS
     - +49.0 ps, ``req_valid[0]`` to ``u_sched_0``
     - +59.4 ps, ``req_data[242]`` to ``u_sched_1``
   * - top hold, FF
     - +20.5 ps, ``bus_in[84]`` (``shift``)
     - +18.7 ps, ``bus_in[452]`` to the south station (``shift`` and ``capture``); +20.0 ps in ``func``
   * - flat timing (both levels): setup / hold
     - +44.4 / +9.8 ps
     - +51.8 / +8.6 ps
   * - narrowest partition pin in flat timing, SS
     - ``u_sched_1/req_data[81]``, 666.3 of 700 ps
     - ``u_sched_1/weight_output[2]``, 531.2 of 540 ps
   * - ``scan_en`` in ``shift`` (flat)
     - 19,746 select pins and 192 test inputs; hold 13.0 / 74.0 ps at FF
     - the same pins; setup over 6.38 ns; hold 16.5 ps (select pin) and 82.2 ps (test input) at FF
   * - static IR drop, partition VDD / VSS
     - 0.19% / 0.17%
     - 0.19% / 0.17% (share 0.4%)
   * - static IR drop, top VDD / VSS / ``VDD_PLL``
     - 1.29% / 1.44% / 0.61%
     - 1.32% at ``u_sched_1`` / 1.40% at ``u_sched_4`` / 0.61% (share 1.6%)
   * - clock skew, partition / top; mean insertion
     - 21.8 / 28.7 ps; 188.1 / 669.7 ps
     - 28.4 / 23.4 ps; 185.4 / 678.5 ps
   * - partitions against the spine, SS / FF (flat)
     - -4.1 to +5.4 ps / -23.1 to -9.8 ps
     - -0.5 to +15.9 ps / -11.6 to -5.6 ps
   * - power at TT, partition / block
     - 31.99 / 266.5 mW
     - 31.97 / 266.4 mW
   * - cells and cell area, partition / top
     - 14,801, 2,030.7 um2 / 10,147, 1,230.7 um2
     - 14,765, 2,027.0 um2 / 10,426, 1,264.7 um2
   * - SLVT, partition / top / block
     - 2.6% / 2.6% / 2.6%
     - 3.2% / 3.0% / 3.2%
   * - scan chains
     - 571 and 572 flops per partition chain, longest 4.3% over the mean of 548.5
     - the same
   * - wire length, partition / top
     - 96,554 / 287,961 um
     - 98,789 / 280,551 um
   * - mutants, partition (all / control); top
     - 86.7% / 90%; 96.7% / 95%
     - 86.7% / 90%; 96.7% / 95%, the same survivors (3, 5, 7, 14; 91, 102)

The partition's setup margin fell by 7.5 ps and its hold margin in ``shift`` by 2.4 ps; both stay positive at
every corner. Its skew rose from 21.8 to 28.4 ps in the fuller rows, under the 30 ps bound. The top's VSS drop
fell slightly (1.40% against 1.44%): the same 40 core bumps feed a die 8% smaller, with shorter M8 and M9
spans between them. The top's first-route overflow rose with the smaller spine area, and the router cleared it
as in B0.
