T10: spine straps beside the PLL, hold margin, and the partition of run P5
==========================================================================

Run S4 left the top with two misses of its own, both described in the record of T9. Static IR failed on VSS
(2.21% against 1.6%) in the first row beside the PLL's south-east corner, and hold in ``shift`` at FF came
out at +0.5 ps, below the +3.2 ps of run S2.

Fixes
-----

The spine's M5 straps go from a 5.4 um to a 2.7 um pitch, so that each net has a strap every 2.7 um and
VDD and VSS alternate every 1.35 um. A row piece beside the PLL, about 10 um long, then meets three or four
straps of each net, and no cell lies more than 1.35 um of rail from one. The trial ran the same analysis as
sign-off on T9's placement with the halved pitch, with the partitions' power counted:

.. list-table::
   :header-rows: 1

   * - Rail
     - T9, straps every 5.4 um (S4)
     - Trial, straps every 2.7 um
   * - VDD
     - 1.29%
     - 1.28%
   * - VSS
     - 2.21%, at ``clkbuf_7_0_0__01692_``
     - 1.44%
   * - ``VDD_PLL``
     - 0.61%
     - 0.61%

Global routing ended with 8 gcell edges over capacity (7 in T7), and detailed routing finished without
violations. The flow's setup slack after routing was +77.2 ps, and hold +7.1 ps before the ECO rounds.

The routed ECO rounds now repair hold to 12 ps by the flow's own extraction instead of 6 ps. Sign-off had
read the south station's ``bus_in`` hold 5.5 ps below the flow on the same paths. The rounds reported:

.. code-block:: text

   func mode: setup 77.2 ps at the slow corner, hold 19.1 ps slow and 7.1 ps fast, 0 pins over limits
   shift mode: setup 1030.9 ps at the slow corner, hold 4.6 ps slow and 2.2 ps fast, 0 pins over limits
   15_final: setup wns 77.2 tns 0.0, hold wns 13.4 (ps)

The partition is that of run P5, with single-cut memory rail vias under 72 nm plates.

Sign-off on parts
-----------------

``signoff run --only grid,routing,slack,clocks,ir,drc,lvs`` on this layout passed all seven groups. DRC
passed for the first time at the top: the M4.W.3 and M4.S.2 markers of runs S2 and S4 are gone with the
partition's new plates. Hold came out at +4.9 ps at FF on the path from the south station's ``bus_out[232]``
to the north one's, and +9.9 ps on ``bus_in[299]``. The IR figures of that run leave out the partitions'
power, because their sign-off report was being rewritten while it ran, so the whole run S6 gives the drop.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 76 s
   PASS  ir           3 of 3 items passed, 631 s
   PASS  drc          3 of 3 items passed, 1306 s
   figures: wire_length_um=2.8527e+05 period_ns=6.4 setup_slack_ns=0.097627 hold_slack_ns=0.004851
