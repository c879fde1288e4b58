pigfish-arb integration notes
=============================

pigfish_arb is a hard block of the fabric-element chip, placed once in each die
quadrant, one per switching plane. It is delivered as a routed layout with its
abstract and timing views, and it contains its own core PLL, which needs two
dedicated supply bumps. These notes give what the chip must provide around it.
The ports and their behaviour are specified in the interface document, and the
block's floorplan and budgets are derived in the specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Clock
     - Direction
     - Notes
   * - ``ref_clk``
     - in
     - 156.25 MHz PLL reference from the south edge, asynchronous to every
       other clock. It must run whenever the block is used, also while
       ``rst_n`` is released, because the reset release and the lock check are
       counted in ``ref_clk`` cycles.
   * - ``core_clk_out``
     - out
     - The core clock taken from the block's clock tree, on the south edge.
       The line-card and crossbar interface registers outside the block are
       clocked from it. It leaves the tree at its root, so it runs ahead of
       the port registers by the tree's insertion delay (below). Its
       frequency follows the PLL settings, from 312.5 MHz to 830.078 MHz, and
       it is undefined while the PLL relocks. In ``shift`` mode it carries
       ``scan_clk``.
   * - ``scan_clk``
     - in
     - 100 MHz test clock from a test pin, used in ``shift`` mode only.

The block generates ``core_clk`` (1.205 ns, 830.078 MHz after reset) in
``u_pll`` from ``ref_clk``. No clock other than ``ref_clk`` and ``scan_clk``
enters the block. ``req_flush`` is high during every relock, so no request or
grant is transferred while ``core_clk_out`` changes frequency after a settings
word.

Resets
------

``rst_n`` is active low and asserts asynchronously. It is released inside the
block through one synchroniser per clock and needs no timing against any clock.
The block leaves reset once the PLL has held lock for 64 ``ref_clk`` cycles,
and ``req_flush`` falls on every port in that cycle. The block also resets its
scheduling logic alone after a PLL settings word and after a loss of lock.
Each of these resets voids the accepted requests that have not been granted and
clears the class offsets, so the line cards must treat a rise of ``req_flush``
as a loss of every outstanding request and write their class offsets again. The
interface document gives the cycles.

In ``func`` mode ``test_mode`` and ``scan_en`` must be held at 0. In ``shift``
mode both are 1, the PLL is bypassed and the 36 scan chains shift from
``scan_in`` to ``scan_out`` on ``scan_clk``. ``test_mode`` may change only
while ``rst_n`` is low, because it switches the core clock at a plain
multiplexer that is not glitch-free.

Port budgets
------------

Each budget is the part of the clock period that the chip uses outside the
port. It counts from the mean arrival of the core clock at the block's own
port registers, as the constraints and the timing model give it. That mean lies
about 0.54 ns after the edge at ``core_clk_out`` at the slow corner (run S2,
insertion delay of the top's tree), so the chip's clock to its interface
registers must carry the same delay for the budgets to hold.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Ports
     - Mode
     - Outside the block
   * - ``req_valid``, ``req_data`` (input delay)
     - ``func``
     - 600 ps of 1,205 ps
   * - ``req_ready``, ``req_flush``, ``grant_valid``, ``grant_data`` (output
       delay)
     - ``func``
     - 600 ps of 1,205 ps
   * - ``bus_in`` (input delay), ``bus_out`` (output delay)
     - ``func``
     - 540 ps of 1,205 ps
   * - ``scan_in``, ``scan_out`` and every other port
     - ``shift``
     - 3 ns of 10 ns

Setup uncertainty is 36 ps and hold uncertainty 8 ps, at the slow corner (SS,
0.63 V, 100 C, 5% OCV) and the fast corner. ``rst_n`` is asynchronous, and the
block bounds its internal path from the pin to one core period.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - Ports 0 to 7: ``req_valid``, ``req_data``, ``req_ready``,
       ``req_flush``, ``grant_valid``, ``grant_data``, in port and bit order
   * - East
     - Ports 8 to 15, the same signals
   * - South
     - ``bus_in`` on M7, in bit order around the block's vertical centre
       line at the pitch given in the specification (section Bus).
       ``ref_clk``, ``rst_n``, ``core_clk_out``, ``scan_clk``, ``test_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out`` near the centre line.
   * - North
     - ``bus_out`` on M7, every bit at the same x as its ``bus_in`` bit

The bus enters and leaves in bit order at the same x, so the crossbar side can
route it straight through the quadrant. The block uses every layer up to M9
over its whole area, M1 to M7 for signals and M8 and M9 for power, and leaves no
routing channel over it for the chip.

PLL supply and bumps
--------------------

``u_pll`` (cell ``quadrant_pll``, 30 x 24 um) sits at the block's centre, in
the spine. It has a 4 um cell-free halo, and no signal or core power strap
crosses it below M8. It is supplied from its own rail ``VDD_PLL`` at core
voltage, which draws 3 mW. ``VDD_PLL`` is not connected to VDD inside the block.

The block's power grid is fed from a bump grid of VDD and VSS at 50 um pitch,
aligned so that the PLL centre lies midway between two sites of one row. Those
two sites, 25 um west and 25 um east of the PLL centre and 10 um outside its
edges, are the ``VDD_PLL`` bumps. The chip's bump map must use the block's grid
and give these two sites to ``VDD_PLL``, connected to a supply at core voltage.
Every other site of the block carries VDD or VSS. The specification lists the
42 sites and their nets (section Power).

The static IR-drop limit is 2% per rail, counted from the bumps, for VDD, VSS
and ``VDD_PLL`` alike. It is shared as 0.4% inside a partition and 1.6% in the
top level.

Views handed over
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - The routed block with its partitions merged in
   * - Abstract (LEF)
     - Outline, signal pins, routing obstructions and the VDD, VSS and
       ``VDD_PLL`` supply pins
   * - Timing model (Liberty)
     - Port timing of the block in ``func`` and ``shift`` at the slow and fast
       corners
   * - Netlist
     - The routed gate-level netlist, with partitions, memories and ``u_pll``
       as instances
   * - Parasitics (SPEF)
     - Extracted parasitics of the top level and of each partition
   * - Constraints (SDC)
     - The block's constraints for ``func`` and ``shift``
   * - PLL views
     - Abstract and timing views of ``quadrant_pll`` written from its data
       sheet (30 x 24 um, 12 control pins with 100 ps setup and 40 ps hold to
       ``ref_clk``, asynchronous ``lock``, ``clk_out`` as clock source)
   * - Budgets
     - The port budgets above and the partition budgets of the specification

Estimates
---------

The kit's memory views (``fakeram_256x64``, ``fakeram7_256x32`` and
``fakeregfile_32x46``) are abstracts with a typical corner only. Every figure
that rests on them is an estimate and is marked as such where it is reported.
This covers the memory power (2.5 mW, 1.5 mW and 0.6 mW per instance, 66.4 mW
for the 48 memories), the IR drop near the memories, and the timing of paths
into and out of the memories at the slow and fast corners. The partition
constraints apply twice the usual derate to the memories for this reason. The
PLL views are written from the data sheet, not characterised, so the timing of
the control and lock paths holds only against those views.
