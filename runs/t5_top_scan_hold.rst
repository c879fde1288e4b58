T5: spine scan chains, hold repair and the scan_en tree
=======================================================

The spine's flops are swapped for scan flops after the floorplan and stitched into four chains by location
after the first global placement, with the partition's scripts. Only flops of ``core_clk`` are swapped: the
63 flops with an asynchronous reset (the synchronisers, the reset controller and the settings handshake,
every ``ref_clk`` flop among them) keep their cells and stay off the chains, so no chain ends on a
synchroniser's first stage. The chains feed ``scan_out[35:32]`` in place of the constants of the RTL.

.. list-table::
   :header-rows: 1

   * - Ports
     - Flops per chain
   * - 0 to 31, four chains in each partition
     - 565 or 566
   * - 32 to 35, the spine
     - 364, 365, 364, 365

The spine's 1,458 scan flops cannot fill four chains of the partitions' length, so the shortest of the 36
chains is 35.7% under the longest, against the 10% of the plan (``make top-chains`` lists them). No count of
spine chains reaches 10%: three chains would have 486 flops, 14% under, and two 729, 29% over.

``scan_en`` is held by case analysis in both sign-off modes, and the router repairs no constant net, so its
tree was built once in placement and never repaired again. After hold cells from the delay family were
allowed, the setup repair used them as buffers inside that tree, and sign-off's electrical check failed:

::

  fail slew/func/SS: 75 pins over; worst fanout4511/A 0.362 ns (at most 0.32)

The delay cells are barred again, and the constraints have a third mode for the layout flow, which keeps
the functional clock and leaves ``scan_en`` free with eight cycles and no hold check, so every repair sees
its slew and load. Sign-off still times only ``func`` and ``shift``.

The router's hold repair padded every end near the margin. With its option to pad only the ends that miss
(``TOP_HOLD_REPAIR_ARGS`` in ``tools/flow.mk``) the shift-mode ECO round on one routed database took 3 hold
cells in place of 556. In the final flow the hold cells are 27 at the clock tree, 101 at global route, 125
in the routed repair and 244 in the shift-mode ECO round, 497 in all, where T4's global route alone had
added 1,890.
