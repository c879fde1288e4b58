G2: the 112G grade with its own scan budgets, and the outline
=============================================================

Run G2 built both levels of the grade again with the two changes that run G1 called for, both in
``constraints/input_scheduler_112g.sdc``:

- the partition's scan pins allow 20 ps outside on the hold side in every mode (``scan_hold_outside``), in
  place of the 50 ps that the request, grant and spine pins keep. The scan pins are driven from the top's
  scan ports, whose budgets count from the top's mean arrival, and flat timing of run E1 put the
  partitions' mean arrivals at most 4.0 ps after the top's at FF, with the scan wires adding 5 to 10 ps
  more. The own flat timing check holds the top to this budget;
- in the layout flow, where ``scan_en`` is a free input, its paths get eight cycles for setup and no hold
  check, as at the top; sign-off holds ``scan_en`` constant in every mode.

What it gave
------------

The six hold buffers in front of each scan input went, and with them the scan input miss. The sign-off
command's timing of the partition passed at 1.1377 ns: ``func`` setup +15.1 ps at SS and hold +11.2 ps at
FF, every mode and corner met. Bench, coverage, gate-level simulation, DRC, LVS, IR drop, equivalence and
the RTL check passed; power was 33.24 mW at TT on the workload.

It failed one goal:

.. code-block:: text

   FAIL  goals        die_area_um2: 8099.6 (at most 8030)

The partition floorplan derives its outline from the synthesized cell area, and the grade's synthesis at
1.1377 ns gave a larger netlist, so the die grew to 102.384 x 79.110 um, off the released outline of
101.952 x 78.570 um that the top's floorplan and the grade's goals expect.

Fixes for the next run (G3)
---------------------------

- The floorplan takes an outline as given when ``DIE_SIZE`` is set, and the grade sets it to the released
  101.952 x 78.570 um (``flow/partition/partition.mk``). The rows, pins, memories and grid then come out
  as released; only the placement inside changes.
- In a trial layout with the released outline, flat timing of both levels found hold at -8.8 ps in
  ``shift`` and ``capture`` from ``bus_in`` to the south bus station. Flat timing counts the bus ports'
  budgets from the mean arrival of the whole block, and the grade's partitions clock their registers
  about 15 ps before the spine's at FF, which puts that mean earlier than the spine's own, from which the
  top's layout flow counted. The top's ECO stage of the grade now repairs hold to 24 ps where the released
  top repairs to 12 (``flow/top/top.mk``), which covers that 15 ps with room for the 6 ps by which the
  flow's extraction reads the bus stations' input hold above sign-off's.
