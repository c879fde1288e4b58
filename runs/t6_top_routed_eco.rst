T6: routed top, ECO rounds and the final files
==============================================

T6 is the top with T3 to T5 in place, on the partition abstract of its latest layout, run through detailed
routing, one ECO round for each sign-off mode, the finishing stage, the GDS merge and the hand-off views. The
partition pins needed no delay this time: the tree builder already put them 189 to 204 ps before the spine
registers' mean at SS. Detailed routing ended with no violations, and the routed repair closed hold in the
flow's own mode:

::

  [INFO RCX-0910] Routed: setup slack 49.726, total 0.000, hold slack -3.540, pins at or over limits 0.
  [INFO RCX-0911] Round 2 kept: setup slack 49.726, total 0.000, hold slack 6.187, pins at or over limits 0.

The ECO stage extracts the routed layout and times it in one mode a session. A round runs where a slack
misses its margin (0 ps setup, 6 ps hold) or a pin its slew or load limit: it repairs, places only the new
and resized cells, strips the wires of the nets whose pins changed and routes them again. In the functional
mode nothing missed. In the shift mode the bus inputs missed hold by 3.4 ps at FF, because the scan clock
reaches the registers by the longer way from its pin and the port budgets get no credit for the part of the
path that reference and register share. The round added 188 hold cells and routed clean:

::

  shift mode: setup 1031.6 ps at the slow corner, hold -6.5 ps slow and -3.4 ps fast, 0 pins over limits
  eco: 188 cells added, 376 nets rewired
  eco: setup 1031.6 ps at the slow corner, hold 8.4 ps slow and 6.0 ps fast, 0 pins over limits

An earlier partition abstract had left ten partition outputs (``pll_settings``) driving 84 um of wire at
0.45 ns of slew, against 0.32 ns, which sign-off's electrical check failed and the flow's own stages had not
repaired; the limit check and ``repair_design`` in the round are there for that.

Sign-off's timing checks (``--only slack,electrical,clocks``) on the final DEF passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Where
   * - setup, func, SS
     - +66.2 ps
     - ``u_sched_4/scan_out[1]`` to ``scan_out[17]``
   * - hold, func, FF
     - +7.6 ps
     - PLL control register to ``u_pll/ctrl[11]``
   * - hold, shift, FF
     - +3.7 ps
     - ``bus_in[471]`` into station 1
   * - port registers off the mean
     - 18 ps (limit 60)
     - station 2
   * - clock slew at registers, TT
     - 28 ps (limit 60)
     - station 1
   * - slew, capacitance
     - no pin over
     -

The spine registers' mean clock arrival is 361 ps at SS, 266 ps at TT and 213 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage (flow's mode)
     - Cells
     - WNS / hold (ps)
     - SLVT
   * - placed
     - 8,890
     - -4.4 / -2.4
     - 1.6%
   * - clock tree
     - 8,905
     - +17.7 / +6.4
     - 2.1%
   * - global route
     - 9,008
     - +22.9 / +6.5
     - 6.9%
   * - finished, extracted
     - 9,243
     - +50.5 / +8.8
     - 6.7%

Global route left 14 edges over their adjusted capacity, all with free tracks. The hold cells of the whole
flow are 343 (13 at the tree, 95 at global route, 47 in the routed repair, 188 in the ECO round). The GDS
takes each partition's own layout; the PLL stays an empty cell, as its black box has no GDS. DRC, LVS, IR
drop, power, equivalence and flat timing were not run here. The partition's abstract changed three times
during these runs, and the top's figures move with it: two abstracts before, the flow ended at 9,188 cells
with 148.8 ps of setup in sign-off.
