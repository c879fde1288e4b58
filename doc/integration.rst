pigfish-arb integration notes
=============================

pigfish_arb is a hard block of the fabric-element chip, placed once in each die
quadrant, one per switching plane. It is delivered as a routed layout of
273.942 x 342.360 um with its abstract and timing views, and it contains its own
core PLL, which needs two dedicated supply bumps. These notes give what the chip
must provide around it. The ports and their behaviour are specified in the
interface document, and the block's floorplan and budgets are derived in the
specification.

Figures come from the layouts of revision A signed off in runs S5 (partition)
and T12 (top) and from those sign-off runs unless another run is named; the
design of record is revision B0 (section Revision B0), from release 1.6 with
the corrected PLL control path. The release runs R2
of release 1.0 and R4 of release 1.1 rebuilt both layouts unchanged from a
clean checkout. Revision A is not signed off: its sign-off is open on the
partition's mutant score alone (release notes, section Release 1.1). Revision
B0, the design of record, is signed off at both levels (release notes,
sections Release 1.6 and Release 1.4).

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
       ``rst_n`` is low and when it is released, because the reset release
       and the lock wait are counted in ``ref_clk`` cycles.
   * - ``core_clk_out``
     - out
     - The core clock, taken from the block's clock tree at the south edge.
       The line-card and crossbar interface registers outside the block are
       clocked from it. Its frequency follows the PLL settings, from
       312.5 MHz to 830.078 MHz, and it is undefined while the PLL relocks.
       In ``shift`` and ``capture`` it carries ``scan_clk``.
   * - ``scan_clk``
     - in
     - 100 MHz test clock from a test pin, used in ``shift`` and ``capture``
       only.

The block generates ``core_clk`` (1.205 ns, 830.078 MHz after reset) in
``u_pll`` from ``ref_clk`` with N = 85 and M = 16. No clock other than
``ref_clk`` and ``scan_clk`` enters the block. ``req_flush`` is high during
every relock, so no request or grant is transferred while ``core_clk_out``
changes frequency after a settings word or ``rst_n``. Releases before 1.6 can
change it in the last cycle before ``req_flush`` rises at settings below
390.6 MHz, and at the instant ``rst_n`` falls (release notes, section Release
1.6).

Core clock at core_clk_out
~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk_out`` is driven by a ``BUFx12f`` beside its pin. The buffer's input
is a leaf of the core clock tree, balanced like a register, so the edge at the
pin follows the block's registers by the buffer and the pin wire. The
constraints declare it as a generated clock of ratio 1 from ``u_pll/clk_out``
in ``func`` and from the ``scan_clk`` port in ``shift`` and ``capture``.

The port budgets count from the clock edge at a reference register, which the
constraints choose as the register nearest the mean clock arrival of the top's
1,480 core-clock registers. The table gives that arrival and the edge at
``core_clk_out``, both from ``u_pll/clk_out``, midway between early and late
arrival and with the constraints' 5 fF on ``core_clk_out`` (run T12).

.. list-table:: Clock arrival from the PLL output (run T12)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Reference register
     - ``core_clk_out``
     - ``core_clk_out`` after the reference
   * - SS, 0.63 V, 100 C
     - 405.4 ps
     - 442.0 ps
     - 36.6 ps
   * - TT, 0.70 V, 25 C
     - 302.8 ps
     - 329.6 ps
     - 26.8 ps
   * - FF, 0.77 V, 0 C
     - 244.6 ps
     - 266.2 ps
     - 21.6 ps

The top's registers arrive within 26.9 ps of each other at every corner.
A flat timing session of the same layouts, which counts every partition
register, puts the mean at 402.4 ps at SS and 234.1 ps at FF, with
``core_clk_out`` 33.5 and 25.8 ps after it. There the partitions' own means
lie from 392.3 to 414.2 ps at SS and from 225.4 to 241.7 ps at FF, against
398.2 and 238.1 ps for the spine.

A chip register clocked from ``core_clk_out`` through a chip clock path of
delay D is therefore clocked D + 37 ps after the reference at SS and D + 22 ps
after it at FF. The chip must count that delay against the setup side of the
input budgets and the hold side of the output budgets, and may count it in
favour of the other two.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 36 26

   * - Reset
     - Asserted by
     - Resets
     - Seen at the ports
   * - ``rst_n``
     - Port ``rst_n``, low, asynchronous assertion
     - The whole block: the ``ref_clk`` domain with the PLL control register
       (back to 85/16), the settings handshake, the reset controller and,
       through the scheduling reset, all scheduling logic. Memory contents
       and the bus stations are not reset.
     - ``req_flush`` high, ``req_ready`` and ``grant_valid`` low from the
       fourth rising edge of ``core_clk`` after the fall, and from the fifth
       edge of ``core_clk_out`` at power-up
   * - Lock wait
     - Release of ``rst_n`` and every load of the PLL control register
     - Holds the scheduling reset until ``lock`` has been high for 64
       consecutive ``ref_clk`` cycles, after 32 cycles in which it is
       ignored. Without that within 4,096 ``ref_clk`` cycles (26.2 us) the
       control register returns to 85/16 and the wait starts again.
     - ``req_flush`` stays high at least 96 ``ref_clk`` cycles (614.4 ns)
       after the load
   * - Settings word
     - A PLL settings word accepted in cycle t
     - The scheduling reset, for the transfer of the word and the lock wait
       at the new setting
     - ``req_flush`` rises in cycle t + 9 and ``core_clk_out`` changes
       frequency while it is high
   * - Loss of lock
     - ``lock`` falling at any time other than after a load
     - The scheduling reset until lock has been stable again, with no
       timeout
     - ``req_flush`` rises in a cycle that is not fixed

``req_flush`` is the ports' view of the scheduling reset. All 16 ports raise
and drop it in the same cycle. Its rise voids every request accepted and not
yet granted and clears the class offsets, so the line cards must treat a rise
of ``req_flush`` as a loss of every outstanding request and write their class
offsets again. The first cycle with ``req_flush`` low is cycle 0 of slot 0, and
``req_ready`` is high in it. A loss of lock that never recovers needs
``rst_n``. The interface document gives the cycles (sections Resets and PLL
settings sequence).

``rst_n`` is released inside the block through one synchroniser per clock. It
has no port budget and needs no timing against any clock. The block bounds its
own path from the pin to one core period. ``test_mode`` may change only while
``rst_n`` is low, because it switches the core clock at a plain multiplexer
that is not glitch-free.

Port budgets
------------

Each budget is the part of the clock period that the chip may use outside the
port, counted from the edge at the reference register (Core clock at
core_clk_out). The maximum bounds the setup side and the minimum the hold side.
The slack is that of the top's sign-off (run T12), the worst port of the group at
SS for setup and at FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 34 9 15 12 30

   * - Ports
     - Mode
     - Maximum outside
     - Minimum outside
     - Slack, setup SS and hold FF
   * - ``req_valid``, ``req_data`` (input)
     - ``func``
     - 600 ps of 1,205 ps
     - 0
     - +100.9 and +48.3 ps
   * - ``req_ready``, ``req_flush``, ``grant_valid``, ``grant_data``
       (output)
     - ``func``
     - 600 ps
     - 0
     - +206.8 and +98.7 ps
   * - ``bus_in`` (input)
     - ``func``
     - 540 ps
     - 0
     - +215.9 and +20.6 ps
   * - ``bus_out`` (output)
     - ``func``
     - 540 ps
     - 0
     - +242.1 and +70.8 ps
   * - ``scan_in`` (input)
     - ``func``
     - 600 ps
     - 0
     - +75.3 and +25.1 ps
   * - ``scan_out`` (output)
     - ``func``
     - 600 ps
     - 0
     - +92.9 and +90.5 ps
   * - Request, bus and scan inputs
     - ``shift``, ``capture``
     - 3 ns of 10 ns
     - 0
     - +6,449.1 and +10.3 ps
   * - Ready, flush, grant, bus and scan outputs
     - ``shift``, ``capture``
     - 3 ns
     - 0
     - +6,487.8 and +70.8 ps

The two test modes have the same port paths and budgets, and run R4 found the
same output setup and the same hold in both. ``rst_n`` has no budget (section
Resets). ``test_mode`` and ``scan_en`` are static in each mode and are held by
case analysis. Setup uncertainty is 36 ps
and hold uncertainty 8 ps, with a 5% derate (0.95 early, 1.05 late) at every
corner. The budgets assume a ``BUFx4`` (R) driver at every input and 5 fF on
every output.

The scan ports carry the top's 600 ps in ``func`` like the other ports. Inside
the block the partitions' scan pins carry 840 ps, which is these 600 ps and
240 ps of wire to the north partitions, and their request and grant pins carry
700 ps. The specification derives these in section Timing budgets. Flat timing
of the layouts of release 1.0 (run R2) uses up to 793.0 ps of the 840 ps at a
scan pin and 673.2 ps of the 700 ps at a request pin, at SS. The chip sees only the
top's budgets.

Pins
----

The pin map below is read from the routed top of run T12. Every signal pin is
0.2 um deep at the die edge.

.. pin map, generated

This table is generated by ``doc/pin_map.py`` from the PINS section of the routed
top's DEF. Positions are pin centres in um from the block's lower-left corner,
and the pitch is between neighbouring pins.

.. list-table::
   :header-rows: 1
   :widths: 22 9 7 9 13 18 22

   * - Pins
     - Edge
     - Layer
     - Count
     - Pitch (um)
     - Position (um)
     - Order
   * - ``bus_in``
     - south
     - M7
     - 544
     - 0.256
     - x 67.472 to 206.480
     - bit 0 first, bits rising west to east
   * - ``bus_out``
     - north
     - M7
     - 544
     - 0.256
     - x 67.472 to 206.480
     - every bit at the x of its ``bus_in`` bit
   * - ``scan_in``
     - south
     - M5
     - 36
     - 0.480
     - x 117.756 to 134.556
     - bit 0 first, bits rising west to east
   * - ``scan_en``, ``test_mode``, ``scan_clk``, ``rst_n``, ``ref_clk``, ``core_clk_out``
     - south
     - M5
     - 6
     - 0.480
     - x 135.036 to 137.436
     - ``scan_en``, ``test_mode``, ``scan_clk``, ``rst_n``, ``ref_clk``, ``core_clk_out``, west to east
   * - ``scan_out``
     - south
     - M5
     - 36
     - 0.480
     - x 137.916 to 154.716
     - bit 35 first, bits falling west to east
   * - Port 0
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 291.228 to 276.108
     - ``req_valid[0]``, ``req_ready[0]``, ``req_flush[0]``, ``req_data[0]`` to ``[63]``, ``grant_valid[0]``, ``grant_data[0]`` to ``[47]``, north to south
   * - Port 1
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 275.964 to 260.844
     - ``req_valid[1]``, ``req_ready[1]``, ``req_flush[1]``, ``req_data[64]`` to ``[127]``, ``grant_valid[1]``, ``grant_data[48]`` to ``[95]``, north to south
   * - Port 2
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 206.700 to 191.580
     - ``req_valid[2]``, ``req_ready[2]``, ``req_flush[2]``, ``req_data[128]`` to ``[191]``, ``grant_valid[2]``, ``grant_data[96]`` to ``[143]``, north to south
   * - Port 3
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 191.436 to 176.316
     - ``req_valid[3]``, ``req_ready[3]``, ``req_flush[3]``, ``req_data[192]`` to ``[255]``, ``grant_valid[3]``, ``grant_data[144]`` to ``[191]``, north to south
   * - Port 4
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 122.124 to 107.004
     - ``req_valid[4]``, ``req_ready[4]``, ``req_flush[4]``, ``req_data[256]`` to ``[319]``, ``grant_valid[4]``, ``grant_data[192]`` to ``[239]``, north to south
   * - Port 5
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 106.860 to 91.740
     - ``req_valid[5]``, ``req_ready[5]``, ``req_flush[5]``, ``req_data[320]`` to ``[383]``, ``grant_valid[5]``, ``grant_data[240]`` to ``[287]``, north to south
   * - Port 6
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 37.548 to 22.428
     - ``req_valid[6]``, ``req_ready[6]``, ``req_flush[6]``, ``req_data[384]`` to ``[447]``, ``grant_valid[6]``, ``grant_data[288]`` to ``[335]``, north to south
   * - Port 7
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 22.284 to 7.164
     - ``req_valid[7]``, ``req_ready[7]``, ``req_flush[7]``, ``req_data[448]`` to ``[511]``, ``grant_valid[7]``, ``grant_data[336]`` to ``[383]``, north to south
   * - Port 8
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 291.228 to 276.108
     - ``req_valid[8]``, ``req_ready[8]``, ``req_flush[8]``, ``req_data[512]`` to ``[575]``, ``grant_valid[8]``, ``grant_data[384]`` to ``[431]``, north to south
   * - Port 9
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 275.964 to 260.844
     - ``req_valid[9]``, ``req_ready[9]``, ``req_flush[9]``, ``req_data[576]`` to ``[639]``, ``grant_valid[9]``, ``grant_data[432]`` to ``[479]``, north to south
   * - Port 10
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 206.700 to 191.580
     - ``req_valid[10]``, ``req_ready[10]``, ``req_flush[10]``, ``req_data[640]`` to ``[703]``, ``grant_valid[10]``, ``grant_data[480]`` to ``[527]``, north to south
   * - Port 11
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 191.436 to 176.316
     - ``req_valid[11]``, ``req_ready[11]``, ``req_flush[11]``, ``req_data[704]`` to ``[767]``, ``grant_valid[11]``, ``grant_data[528]`` to ``[575]``, north to south
   * - Port 12
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 122.124 to 107.004
     - ``req_valid[12]``, ``req_ready[12]``, ``req_flush[12]``, ``req_data[768]`` to ``[831]``, ``grant_valid[12]``, ``grant_data[576]`` to ``[623]``, north to south
   * - Port 13
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 106.860 to 91.740
     - ``req_valid[13]``, ``req_ready[13]``, ``req_flush[13]``, ``req_data[832]`` to ``[895]``, ``grant_valid[13]``, ``grant_data[624]`` to ``[671]``, north to south
   * - Port 14
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 37.548 to 22.428
     - ``req_valid[14]``, ``req_ready[14]``, ``req_flush[14]``, ``req_data[896]`` to ``[959]``, ``grant_valid[14]``, ``grant_data[672]`` to ``[719]``, north to south
   * - Port 15
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 22.284 to 7.164
     - ``req_valid[15]``, ``req_ready[15]``, ``req_flush[15]``, ``req_data[960]`` to ``[1023]``, ``grant_valid[15]``, ``grant_data[720]`` to ``[767]``, north to south
   * - ``VDD``
     - over the block
     - M9
     - 54 straps
     - 5.000
     - x 4.968 to 271.468, y 0.531 to 341.829
     - vertical straps
   * - ``VSS``
     - over the block
     - M9
     - 54 straps
     - 5.000
     - x 2.468 to 268.968, y 0.531 to 341.829
     - vertical straps
   * - ``VDD_PLL``
     - over the block
     - M9
     - 14 straps
     - 2.500
     - x 104.968 to 168.968, y 156.168 to 186.168
     - vertical straps

.. end of pin map

The bus enters and leaves in bit order at the same x, over about 139 um around
the block's vertical centre line at x = 136.971 um, so the crossbar side can
route it straight through the quadrant. The clock, reset and test pins lie on
M5 under the ``bus_in`` pins, between x = 117.756 and 154.716 um, with
``ref_clk`` on the centre line and ``core_clk_out`` next to it. The two ports
of a partition lie together at its outer edge, and the east edge repeats the
west edge's y positions for ports 8 to 15.

Power and bumps
---------------

The block's grid is fed from a bump grid of VDD and VSS at 50 um pitch with
16 um pads, aligned so that the PLL centre lies midway between two sites of one
row. Those two sites, 25 um west and 25 um east of the PLL centre and 10 um
outside its edges, are the ``VDD_PLL`` bumps. The chip's bump map must use the
block's grid and give these two sites to ``VDD_PLL``, connected to a supply at
core voltage. ``VDD_PLL`` is not connected to VDD inside the block.

.. list-table:: Bump sites over the block (run T12, north at the top)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - y (um)
     - x 11.968
     - x 61.968
     - x 111.968
     - x 161.968
     - x 211.968
     - x 261.968
   * - 321.168
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 271.168
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 221.168
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 171.168
     - VSS
     - VDD
     - ``VDD_PLL``
     - ``VDD_PLL``
     - VSS
     - VDD
   * - 121.168
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 71.168
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 21.168
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The 42 sites are 20 VDD, 20 VSS and 2 ``VDD_PLL``. Each VDD or VSS pad lands on
three M9 straps of its net, and each ``VDD_PLL`` pad on six. The sign-off IR
analysis feeds each rail at points every 1.5 um along the M9 straps under its
pads, 600 points each for VDD and VSS and 120 for ``VDD_PLL``. These points are
written from the grid stage's bump map, and the release run R2 found the
sign-off configuration equal to it.

The PLL draws 3 mW from ``VDD_PLL``, about 4.3 mA at 0.7 V. The whole block
draws 265.9 mW at TT on the bench workload (run T12). That figure counts each
partition with the 31.96 mW of its own run (S5), of which 28.67 mW is memory
power, and the PLL with its 3 mW, so it is an estimate (section Estimates).

The static IR-drop limit is 2% per rail, counted from the bumps, for VDD, VSS
and ``VDD_PLL`` alike. It is shared as 0.4% inside a partition and 1.6% in the
top level. The analysis runs at TT (0.7 V) with ideal supplies at the feed
points, so the drop in the bumps, the package and the chip's grid is not
included.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 16 34 30 20

   * - Rail
     - Top (run T12)
     - Partition (run S5)
     - Sum, limit 2%
   * - VDD
     - 1.28%, 8.99 mV, in ``u_sched_0``
     - 0.12%, 0.84 mV
     - 1.40%
   * - VSS
     - 1.44%, 10.1 mV, in ``u_sched_4``
     - 0.17%, 1.19 mV, at a register file
     - 1.61%
   * - ``VDD_PLL``
     - 0.61%, 4.28 mV, at ``u_pll``
     -
     - 0.61%

Layers and keep-outs
--------------------

The block uses every metal layer over its whole area. Its abstract obstructs
M1 to M9 over the full outline, so the chip may route no wire and place no
cell, strap or fill over the block, and reaches its pins at the edges only.
The chip's bumps above M9 land on the block's M9 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use in the block
   * - M1
     - Cell pins and supply rails. No signal is routed on it.
   * - M2, M3
     - Signals at both levels, M2 supply rails
   * - M4
     - Signals and clock, the partitions' pins and the line-card port pins
   * - M5
     - Signals and clock, the partitions' supply straps (their supply pins),
       spine straps of each net every 2.7 um, the PLL's pins, and the clock,
       reset and test pins
   * - M6, M7
     - Top-level signals and clock, the bus between the stations, and the bus
       pins on M7
   * - M8
     - Power mesh, 2.0 um straps with VDD and VSS alternating every 3 um,
       and the ``VDD_PLL`` rows across the PLL
   * - M9
     - Power mesh and the supply pins, 1.5 um straps with VDD and VSS
       alternating every 2.5 um, and the ``VDD_PLL`` straps under its pads
       and over the PLL

The router is set to M2 to M7 for the top's signals and M4 to M7 for its clock
tree, and to M2 to M5 and M3 to M5 in the partitions. The partitions' abstract
obstructs M1 to M5. Routed signal wire of the top lies on M2 to M7 only, most
of it on M3, M5 and M7 (run T12).

``u_pll`` (cell ``quadrant_pll``, 30 x 24 um) is placed at the block's centre
with its lower-left corner at (121.968, 159.168) um and its centre at
(136.968, 171.168) um. A 4 um halo keeps every cell out of (117.968, 155.168)
to (155.968, 187.168) um. Routing blockages on M1 to M7 cover the PLL outline,
and on M5 they stop 0.3 um short of its north and south edges, where its pins
are reached. No signal and no core power strap crosses the PLL below M8. These
keep-outs lie inside the block and ask nothing of the chip.

Test mode and scan chains
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 13 13 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Operation
   * - ``func``
     - 0
     - 0
     - Core clock from the PLL
   * - ``shift``
     - 1
     - 1
     - Core clock from ``scan_clk`` at 100 MHz, PLL bypassed, clock gates
       forced open, every chain shifts. The scheduling reset follows ``rst_n``
       only and ``lock`` is ignored.
   * - ``capture``
     - 1
     - 0
     - Core clock from ``scan_clk`` at 100 MHz, PLL bypassed, each clock gate
       on its own enable, every scan flop loads its functional input. The
       scheduling reset follows ``rst_n`` only and ``lock`` is ignored.

The 36 chains run from ``scan_in[n]`` to ``scan_out[n]``. Every chain is
non-inverting from port to port, although every stage inverts. Shift time is
set by the longest chain, 566 flops, which is 5.66 us per load at 100 MHz. In
``shift`` and ``capture`` the registers are clocked 570.1 ps (SS) and
324.8 ps (FF) after the edge at ``scan_clk``, and ``core_clk_out`` follows them
as in ``func`` (run T12).

A pattern is loaded in ``shift``, captured by one ``scan_clk`` edge with
``scan_en`` low, and unloaded in ``shift``. In ``capture`` the clock gates'
test input (``scan_en & test_mode``) is low, so a gated register loads its
functional input only where the loaded state enables its gate, and keeps its
shifted value elsewhere. A test generator must therefore model the gates as
they are, not as held open. ``ref_clk`` must run in every mode, and its domain
is off the chains. The block's ``capture`` constraints hold the same 3 ns
port budgets as ``shift``.

.. list-table:: Scan chains (chain reports of the layouts of runs S5 and T12)
   :header-rows: 1
   :widths: 32 38 30

   * - Port bits
     - Chain
     - Flops
   * - 4k and 4k+2, k from 0 to 7
     - Chains 0 and 2 of partition ``u_sched_k``
     - 565 each
   * - 4k+1 and 4k+3
     - Chains 1 and 3 of partition ``u_sched_k``
     - 566 each
   * - 32 and 34
     - Spine
     - 364 each
   * - 33 and 35
     - Spine
     - 365 each

The chains hold 19,554 flops, a mean of 543.2. The longest, 566 flops, is 4.2%
over the mean, and the shortest, 364 flops, is 35.7% under the longest. The
flops left off the chains, because the kit has no scan flop with an
asynchronous reset, are listed in the specification (section Test modes and
scan).

Shift was checked through every chain of the routed top by the project's own
scan check, and a capture cycle by the same simulation (run R4): the chains
are loaded, the request and bus inputs set, one ``scan_clk`` edge given with
``scan_en`` low, and the unloaded request words, bus stations, class offset
entries (one gate enabled by the loaded state, the others closed) and reset
stages compared with the values that the RTL gives, 3,779 bits in all.
``capture`` is timed at SS, TT and FF at both levels and flat across them.

Views handed over
-----------------

``make handoff`` writes the views of revision B0 to ``build/handoff/b0/`` and
those of the compact derivative to ``build/handoff/compact/``. ``make handoff
HANDOFF_REVISION=a`` writes revision A as released in 1.1 to
``build/handoff/a/``, and ``HANDOFF_ECO=eco1`` or ``HANDOFF_GRADE=112g`` the
design after ECO 1 or the 112G grade, with the grade's PLL model, to folders
of those names. In each folder the views of a level are in ``<level>/``, named
after the level (``pigfish_arb`` or ``input_scheduler``), and those of the PLL
in ``quadrant_pll/``, with a manifest beside them.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - Files of each level
     - Contents
   * - Layout (GDS)
     - ``<level>.gds``
     - The routed layout. The top's holds the eight partitions merged in.
       The memories and ``quadrant_pll`` are empty cells, because their kit
       and data-sheet views have no layout, so the chip must fill them from
       the memories' and the PLL's own layouts.
   * - Abstract (LEF)
     - ``<level>.lef``
     - Outline, signal pins, supply pins (VDD, VSS and ``VDD_PLL`` on M9 at
       the top, VDD and VSS on M5 in the partition) and the obstructions
   * - Timing model (Liberty)
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - Timing model of the routed level at SS, TT and FF, each written with
       only its own corner loaded, from the level's constraints without their
       input drivers and with ``test_mode`` at 0. The partition's holds
       setup, hold and clock-to-output arcs at its ``clk`` pin. Because the
       top's core clock starts inside the block at ``u_pll/clk_out``, the
       top's view holds its core-clock arcs at an internal pin ``core_clk``,
       which the chip's constraints must make the core clock's source
       (``create_clock -period 1205 [get_pins <instance>/core_clk]``). The
       arc from ``core_clk`` to ``core_clk_out`` gives the forwarded edge.
       ``rst_n`` has no arc (section Resets), and ``scan_clk`` reaches no
       register with ``test_mode`` at 0, so ``shift`` and ``capture`` timing
       at the chip needs the netlist, parasitics and the constraints of those
       modes.
   * - Netlist
     - ``<level>.v``
     - The routed gate-level netlist. The top's holds the partitions and
       ``u_pll`` as instances and the partition's holds the memories. Both
       include the filler, decap and tap cells, which have no timing view.
   * - Parasitics (SPEF)
     - ``<level>.spef``
     - One extraction per level, which serves every corner, because the kit
       has one set of extraction rules. The top's holds the top's nets with
       each partition as an instance, so flat analysis reads the partition's
       extraction once for each of the eight.
   * - Constraints (SDC)
     - ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_capture.sdc``
     - The constraints of each mode as the timer holds them on the final
       layout, with the reference register of the port budgets named
   * - PLL
     - ``quadrant_pll.lef``, ``quadrant_pll_ss.lib``,
       ``quadrant_pll_tt.lib``, ``quadrant_pll_ff.lib``,
       ``quadrant_pll_model.sv``, ``quadrant_pll_pkg.sv``, ``budgets.txt``
     - Abstract and timing views written from the PLL's data sheet by
       ``views/make_pll_views.py``, the simulation model with its package,
       and the budgets below as a text file
   * - Manifest
     - ``manifest.txt``
     - The commit the views were built from and the checksum of every file

The project's view check compares each level's view at SS, TT and FF with the
routed level's own timing under the same constraints, port by port. In run R4
the largest difference was 0.58 ps in the partition and 1.26 ps at the top at
SS, 0.57 ps and 0.81 ps at TT, and 0.34 ps and 0.71 ps at FF, against a
tolerance of 2 ps. The clock insertion delay itself is not compared.

Simulation of the netlists also needs the kit's memory models and the
project's model of ``fakeregfile_32x46`` in ``models/``, because the kit's
register-file model has the wrong ports. ``make handoff`` does not copy them.

.. list-table:: quadrant_pll as integrated
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Size and pins
     - 30 x 24 um. ``ctrl[11:0]``, ``ref_clk`` and ``lock`` on M5 at its
       south edge, ``clk_out`` on M5 at its north edge.
   * - Control pins
     - 100 ps setup and 40 ps hold to the rising edge of ``ref_clk`` at every
       corner. The block meets them with 6.02 ns of setup slack at SS and
       12.0 ps of hold slack at FF (run T12).
   * - ``lock``
     - Asynchronous, with no timing arc. It reaches a two-flop synchroniser
       in the ``ref_clk`` domain through a wire bounded to 1.205 ns.
   * - ``clk_out``
     - Root of the core clock tree, taken as an ideal source because the
       views give no arc from ``ref_clk``. At most 12 fF and 60 ps
       transition.
   * - Supply
     - ``VDD_PLL`` at core voltage, 3 mW from the data sheet, and VSS shared
       with the core. Supply bars on M8 across its width, ``VDD_PLL`` at 3.0
       and 15.0 um and VSS at 9.0 and 21.0 um from its south edge, 1.6 um
       wide. Its Liberty states a leakage of 2 uW only, and the 3 mW is
       entered in the sign-off configuration.
   * - Bumps
     - The two ``VDD_PLL`` sites at (111.968, 171.168) and (161.968,
       171.168) um
   * - Halo and blockage
     - 4 um placement halo, routing blockage on M1 to M7 over its outline
   * - Model
     - Locks only to the accepted settings of the specification. Lock falls
       40 ns after a control change (data-sheet maximum 100 ns) and returns
       400 ns later. ``clk_out`` stays low until the first lock.

The design after ECO 1
----------------------

ECO 1 adds a buffer limit per port, set by a configuration word that the
interface document defines. It is made on the routed partition of release 1.1,
whose pins, pin shapes, outline and supply pins stay, so the top's netlist,
placement and wiring are those of the release, and every pin, bump, keep-out
and budget in these notes holds for both designs. The chip takes the partition
GDS, the top's merged GDS and the timing views of the design after the ECO from
``make handoff HANDOFF_ECO=eco1``. Each partition has 24 more scan flops, all in
its chain 2, so the chains on ``scan_in[4k+2]`` and ``scan_out[4k+2]`` hold 589
flops and shift time is set by them (5.89 us per load at 100 MHz). A test
generator must use the chain table of the design it tests.

The 112G grade
--------------

The 112G grade is the design of release 1.2 laid out again for a core clock
of 878.906 MHz (specification, section The 112G grade). It keeps the outline,
pins, pin shapes, bumps, supply pins, keep-outs and port budgets of these
notes, and drops into the same chip floorplan. The chip takes its GDS, netlists,
parasitics, timing views and constraints from ``make handoff HANDOFF_GRADE=112g``,
which also hands over the PLL model with the grade's settings bound. Its views
and constraints are written for the 1.1377 ns period.

A grade part comes out of reset at 85/16 (830.078 MHz) like the released one,
and runs at 878.906 MHz once software writes the settings word 90/16. Lock at
90/16 is an assumption that the PLL's owners must confirm. If the PLL does not
lock within 4,096 ``ref_clk`` cycles, the control register returns to 85/16.

The grade's clock tree is longer than the released one: in flat timing of run
G4 the spine's registers arrive at 476.3 ps at SS and 291.0 ps at FF, and
the partitions' means lie from 473.6 to 498.3 ps at SS and from 275.7 to 291.3 ps at FF,
against 398.8 and 238.3 ps for the spine in the released layout (run E2). The
offsets of ``core_clk_out`` in the table above belong to the released layout;
for the grade the chip reads them from the grade's timing views. Each
partition's scan chains are ordered again in the grade, so a test generator
must use the grade's chain table.

Revision B0
-----------

From release 1.4 the block is delivered as revision B0, the design of release
1.2.1 (ECO 1's function) laid out in full by the flow (specification, section
Revision B0). ``make handoff`` hands it over. B0 keeps the outline, pins, pin
shapes, bumps, supply pins, keep-outs and port budgets of these notes: its LEF
abstracts of both levels are byte for byte those of revision A (run B3), so it
drops into the same chip floorplan. The figures of the sections above belong
to revision A; B0's are below, from run B3.

- Scan chains: ECO 1's registers are stitched by location like every other
  register, so each partition's chains 0 and 2 hold 571 flops and chains 1
  and 3 hold 572 (the spine's four keep 364 and 365). The chains hold 19,746
  flops, a mean of 548.5; the longest is 4.3% over it, and shift time is
  5.72 us per load at 100 MHz. A test generator must use B0's chain table.
- ``scan_en``: B0's ``shift`` constraints leave ``scan_en`` free and time it
  against ``scan_clk`` with the test modes' 3 ns outside, so the change
  between shift and capture cycles is checked for setup and hold at every
  scan-flop select pin and clock gate's test input, at both levels and flat.
  The chip must deliver ``scan_en`` within the same 3 ns and 0 ps window as
  the other test-mode inputs.
- Clock: B0's top tree is one level deeper than revision A's. In flat timing
  of run B3 the spine's registers arrive 661.0 ps (SS) and 380.7 ps (FF) after
  the edge at ``scan_clk``, and the partitions' means lie from 657.0 to
  666.4 ps at SS and from 357.6 to 370.9 ps at FF. The chip reads the offset of
  ``core_clk_out`` from B0's timing views.

The compact derivative
----------------------

Release 1.5 adds the compact derivative: revision B0's design (function,
clocks, modes, ports, memories, PLL and timing) in a smaller outline for the
fabric-element derivative with a smaller package (specification, section The
compact derivative). ``make handoff`` writes its views to
``build/handoff/compact/`` beside B0's in ``build/handoff/b0/``. Everything
of these notes holds for it except the outline, pin positions, bump sites and
the figures below, from its release run.

- Outline: the top is 266.166 x 325.080 um (86,525 um2, aspect 0.819), the
  partition 98.064 x 74.25 um, with the partitions in two columns of four as
  in B0, 5 um strips at every edge, a 60 um spine and 6 um channels. The
  PLL's centre is at (133.080, 162.528), its halo and blockage as released.
- Bumps: the 50 um lattice anchored on the PLL centre as released gives six
  columns by seven rows, 42 sites as in B0: ``VDD_PLL`` at (108.080,
  162.528) and (158.080, 162.528), and VDD and VSS alternating on the rest.
  The outer columns clear the die's east and west edges by tens of
  nanometres, so the PLL stays on the die's vertical centre line. The chip
  takes the sites from the grid stage's bump map (``reports/bumps.tsv``) and
  the sign-off configuration's feed points.
- Clock: in flat timing of run C2 the spine's registers arrive 680.4 ps (SS)
  and 385.6 ps (FF) after the edge at ``scan_clk``, and the partitions' means
  lie from 679.9 to 696.3 ps at SS and from 374.1 to 380.0 ps at FF. The chip
  reads the offset of ``core_clk_out`` from the derivative's timing views.
- Scan: the chains are B0's (571 and 572 flops per partition chain, 364 and
  365 in the spine), so B0's chain table serves.
- Power: 266.4 mW at TT; static drop at sign-off VDD 1.32%, VSS 1.40%,
  ``VDD_PLL`` 0.61% of the top's 1.6% share, and 0.19% in the partition
  (estimates, as below).
- Pins: the same edges, layers, order and pitches as B0; positions follow the
  smaller outline. The map below is read from the derivative's routed top.

.. pin map of compact, generated

This table is generated by ``doc/pin_map.py`` from the PINS section of the routed
top's DEF. Positions are pin centres in um from the block's lower-left corner,
and the pitch is between neighbouring pins.

.. list-table::
   :header-rows: 1
   :widths: 22 9 7 9 13 18 22

   * - Pins
     - Edge
     - Layer
     - Count
     - Pitch (um)
     - Position (um)
     - Order
   * - ``bus_in``
     - south
     - M7
     - 544
     - 0.256
     - x 63.568 to 202.576
     - bit 0 first, bits rising west to east
   * - ``bus_out``
     - north
     - M7
     - 544
     - 0.256
     - x 63.568 to 202.576
     - every bit at the x of its ``bus_in`` bit
   * - ``scan_in``
     - south
     - M5
     - 36
     - 0.480
     - x 113.868 to 130.668
     - bit 0 first, bits rising west to east
   * - ``scan_en``, ``test_mode``, ``scan_clk``, ``rst_n``, ``ref_clk``, ``core_clk_out``
     - south
     - M5
     - 6
     - 0.480
     - x 131.148 to 133.548
     - ``scan_en``, ``test_mode``, ``scan_clk``, ``rst_n``, ``ref_clk``, ``core_clk_out``, west to east
   * - ``scan_out``
     - south
     - M5
     - 36
     - 0.480
     - x 134.028 to 150.828
     - bit 35 first, bits falling west to east
   * - Port 0
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 273.948 to 260.988
     - ``req_valid[0]``, ``req_ready[0]``, ``req_flush[0]``, ``req_data[0]`` to ``[63]``, ``grant_valid[0]``, ``grant_data[0]`` to ``[47]``, north to south
   * - Port 1
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 260.844 to 247.884
     - ``req_valid[1]``, ``req_ready[1]``, ``req_flush[1]``, ``req_data[64]`` to ``[127]``, ``grant_valid[1]``, ``grant_data[48]`` to ``[95]``, north to south
   * - Port 2
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 193.740 to 180.780
     - ``req_valid[2]``, ``req_ready[2]``, ``req_flush[2]``, ``req_data[128]`` to ``[191]``, ``grant_valid[2]``, ``grant_data[96]`` to ``[143]``, north to south
   * - Port 3
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 180.636 to 167.676
     - ``req_valid[3]``, ``req_ready[3]``, ``req_flush[3]``, ``req_data[192]`` to ``[255]``, ``grant_valid[3]``, ``grant_data[144]`` to ``[191]``, north to south
   * - Port 4
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 113.484 to 100.524
     - ``req_valid[4]``, ``req_ready[4]``, ``req_flush[4]``, ``req_data[256]`` to ``[319]``, ``grant_valid[4]``, ``grant_data[192]`` to ``[239]``, north to south
   * - Port 5
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 100.380 to 87.420
     - ``req_valid[5]``, ``req_ready[5]``, ``req_flush[5]``, ``req_data[320]`` to ``[383]``, ``grant_valid[5]``, ``grant_data[240]`` to ``[287]``, north to south
   * - Port 6
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 33.228 to 20.268
     - ``req_valid[6]``, ``req_ready[6]``, ``req_flush[6]``, ``req_data[384]`` to ``[447]``, ``grant_valid[6]``, ``grant_data[288]`` to ``[335]``, north to south
   * - Port 7
     - west
     - M4
     - 116
     - 0.096 to 0.144
     - y 20.124 to 7.164
     - ``req_valid[7]``, ``req_ready[7]``, ``req_flush[7]``, ``req_data[448]`` to ``[511]``, ``grant_valid[7]``, ``grant_data[336]`` to ``[383]``, north to south
   * - Port 8
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 273.948 to 260.988
     - ``req_valid[8]``, ``req_ready[8]``, ``req_flush[8]``, ``req_data[512]`` to ``[575]``, ``grant_valid[8]``, ``grant_data[384]`` to ``[431]``, north to south
   * - Port 9
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 260.844 to 247.884
     - ``req_valid[9]``, ``req_ready[9]``, ``req_flush[9]``, ``req_data[576]`` to ``[639]``, ``grant_valid[9]``, ``grant_data[432]`` to ``[479]``, north to south
   * - Port 10
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 193.740 to 180.780
     - ``req_valid[10]``, ``req_ready[10]``, ``req_flush[10]``, ``req_data[640]`` to ``[703]``, ``grant_valid[10]``, ``grant_data[480]`` to ``[527]``, north to south
   * - Port 11
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 180.636 to 167.676
     - ``req_valid[11]``, ``req_ready[11]``, ``req_flush[11]``, ``req_data[704]`` to ``[767]``, ``grant_valid[11]``, ``grant_data[528]`` to ``[575]``, north to south
   * - Port 12
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 113.484 to 100.524
     - ``req_valid[12]``, ``req_ready[12]``, ``req_flush[12]``, ``req_data[768]`` to ``[831]``, ``grant_valid[12]``, ``grant_data[576]`` to ``[623]``, north to south
   * - Port 13
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 100.380 to 87.420
     - ``req_valid[13]``, ``req_ready[13]``, ``req_flush[13]``, ``req_data[832]`` to ``[895]``, ``grant_valid[13]``, ``grant_data[624]`` to ``[671]``, north to south
   * - Port 14
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 33.228 to 20.268
     - ``req_valid[14]``, ``req_ready[14]``, ``req_flush[14]``, ``req_data[896]`` to ``[959]``, ``grant_valid[14]``, ``grant_data[672]`` to ``[719]``, north to south
   * - Port 15
     - east
     - M4
     - 116
     - 0.096 to 0.144
     - y 20.124 to 7.164
     - ``req_valid[15]``, ``req_ready[15]``, ``req_flush[15]``, ``req_data[960]`` to ``[1023]``, ``grant_valid[15]``, ``grant_data[720]`` to ``[767]``, north to south
   * - ``VDD``
     - over the block
     - M9
     - 53 straps
     - 5.000
     - x 1.080 to 262.580, y 0.531 to 324.549
     - vertical straps
   * - ``VSS``
     - over the block
     - M9
     - 53 straps
     - 5.000
     - x 3.580 to 265.080, y 0.531 to 324.549
     - vertical straps
   * - ``VDD_PLL``
     - over the block
     - M9
     - 14 straps
     - 2.500
     - x 101.080 to 165.080, y 147.528 to 177.528
     - vertical straps

.. end of pin map of compact

Estimates
---------

The kit's memory views (``fakeram_256x64``, ``fakeram7_256x32`` and
``fakeregfile_32x46``) are abstracts with a typical corner only, and the PLL's
views are written from its data sheet, not characterised. Every figure that
rests on them is an estimate:

- Timing of paths into and out of the memories at SS and FF, in the sign-off
  runs, in flat timing and in the partition's Liberty views. The
  partition's constraints give the memories twice the usual derate (0.90 early
  and 1.10 late) for this reason.
- Memory power, 28.67 mW of each partition's 31.96 mW (run S5), and with it
  the block's 265.9 mW (run T12).
- Every static IR drop in Power and bumps, because the partition's VSS drop
  peaks at a register file and the top's drops peak inside the partitions,
  whose current is mostly memory current.
- The PLL's control timing, its 3 mW and the ``VDD_PLL`` drop, and the lock
  behaviour of its model.
