pigfish-arb specification
=========================

pigfish_arb is the virtual-output-queue (VOQ) cell scheduler of one switching
plane of the fabric-element chip. The chip holds four of them, one per plane and
die quadrant. Each schedules 16 line-card ports of 106.25 Gb/s in ASAP7 at
830.078 MHz. Eight hardened partitions hold the cell queues and choose the cell
to send by earliest deadline. A matcher in the central spine builds one
input-to-output matching per 16-cycle cell slot with the SIMP method of
"Distributed Cell Scheduling Algorithms for Virtual-Output-Queued Switches"
(section 2). The spine also holds the quadrant's core PLL and two pipeline
stations of the 544-bit crossbar ingress cell bus, which crosses the block from
the south edge to the north edge.

The ports, the request and grant words and the order of events at the ports are
specified in the interface document.

Design
------

A line card sends at most one 64-bit request per slot on its port. The partition
of that port stores the cell's descriptor in its buffer and appends it to the
class queue of the cell's destination output and deadline class. Every partition
reports a 4-bit weight for each of its VOQs to the spine. The matcher visits the
16 outputs one per cycle and gives each output to the heaviest unmatched input.
The partition of a matched input then removes the head with the earliest
deadline among the classes of that VOQ and sends a 48-bit grant to the line card
in a fixed cycle of the next slot.

.. list-table:: Fixed names
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Block (top level)
     - ``pigfish_arb``
   * - Partition, 8 instances
     - ``input_scheduler``, instances ``u_sched_0`` to ``u_sched_7``
   * - PLL black box
     - cell ``quadrant_pll``, instance ``u_pll``
   * - Memories (kit macros)
     - ``fakeram_256x64``, ``fakeram7_256x32``, ``fakeregfile_32x46``
   * - Clocks
     - ``core_clk``, ``ref_clk``, ``scan_clk``
   * - Modes
     - ``func`` and ``shift``

Partition ``u_sched_k`` serves ports 2k and 2k+1. Partitions 0 to 3 form the
west column from north to south and serve ports 0 to 7. Partitions 4 to 7 form
the east column from north to south, are placed mirrored (MY) and serve ports 8
to 15.

Spine units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Slot timer
     - Counts the cycle in the slot (k = 0 to 15) and the slot time T (14 bits,
       wrapping). Drives ``slot_start`` and the rotation base, which is S mod 16
       in slot S.
   * - Weight collector
     - Sends every partition the output of the visit three cycles ahead and
       registers the eight returned 8-bit weight pairs.
   * - Matcher
     - Decides one output per cycle. Holds the 16 round-robin pointers.
   * - Match distributor
     - Registers the match of each visit and sends it to the partition of the
       winning input.
   * - Settings select
     - Takes the PLL settings word of the lowest partition and freezes it in
       the transfer register when no transfer is under way.
   * - PLL control
     - Toggle handshake to the ``ref_clk`` domain, PLL control register, lock
       synchroniser, lock and timeout counters, stable flag.
   * - Reset control
     - Reset synchronisers, scheduling reset, test bypass and reset
       distribution.
   * - Bus stations
     - Two 544-bit register stages. ``bus_out`` equals ``bus_in`` of two cycles
       earlier.

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Request intake, per port
     - Registers the request word, applies the discard rules, drives
       ``req_ready`` and ``req_flush``, and from ECO 1 keeps the port's buffer
       limit.
   * - Buffer manager, per port
     - Allocates buffer entries, first from a watermark counter and then from
       the free list. Holds the per-entry aged flags and runs the descriptor
       age sweep.
   * - Queue engine
     - Issues the enqueues and dequeues of both ports in the fixed cycles of the
       slot and owns the five memory ports.
   * - Earliest-deadline selector
     - Chooses the class of a matched VOQ.
   * - Deadline sweep
     - Moves old head deadlines forward in the register files' idle cycles.
   * - Length counters and weight encoder
     - Count the cells of each of the 32 VOQs and encode the weights.
   * - Class offset table, per port
     - Holds the configured offset of each deadline class.
   * - Grant output, per port
     - Holds the grant word until its release cycle.
   * - Wrappers
     - One for each memory type and one for the clock gate.

Matching
~~~~~~~~

In slot S every input starts unmatched. Visit j (j = 0 to 15) is decided in
cycle j of slot S and serves output o = (S + j) mod 16. The candidates are the
unmatched inputs whose weight for o is above 0. The winner is the candidate with
the highest weight. Among candidates of equal weight it is the first input at or
after the output's pointer ptr[o] in cyclic order. The winner is removed from
the unmatched set and ptr[o] becomes (winner + 1) mod 16. When there is no
candidate, the output stays unmatched and its pointer is kept. The scheduling
reset clears every pointer to 0.

The matcher compares all 120 input pairs in parallel on the key (weight, input
at or after ptr[o]) and takes the lower input number on a full tie. The masked
weights, the choice and the update of the unmatched set form a loop that closes
in one cycle, so no other logic is placed in it.

The weight of a VOQ is 0 when its length is 0 and floor(log2(length)) + 1
otherwise. A VOQ holds at most 256 cells, so the weight is at most 9 and fits in
4 bits. The interface document gives the cycle in which a cell enters the
length.

Weights are fetched three cycles ahead of their visit. The weight collector
places the output of visit k + 3 on ``weight_output`` in cycle k. Each partition
returns the weights of that output for its two ports on ``weight_value`` in
cycle k + 2, taken from its counters as they stand in cycle k + 1. The spine
registers them and the matcher uses them in cycle k + 3. A match at visit v
reaches the partition pins in cycle v + 1 and lowers the length counter at the
end of cycle v + 2. The next visit of the same output is at least 15 cycles
later, so a matched cell is never counted again.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - Clock
     - Source
     - Period
     - Use
   * - ``core_clk``
     - ``u_pll/clk_out`` (top), port ``clk`` (partition)
     - 1.205 ns
     - Scheduling logic, partitions, bus stations
   * - ``ref_clk``
     - Port ``ref_clk``, south edge
     - 6.4 ns
     - PLL reference, PLL control register and the reference side of the
       settings handshake
   * - ``scan_clk``
     - Port ``scan_clk`` (top), port ``clk`` (partition)
     - 10 ns
     - Scan shift in ``shift`` mode

A cell slot carries a 256-byte cell, which is 2,048 bits, over a 128-bit
datapath, so a slot is 16 cycles. The clock is the lane rate over the datapath
width, 106.25 Gb/s / 128 = 830.078 MHz, a period of 1.2047 ns. The constraints
use 1.205 ns, which is 0.3 ps longer than the exact period and is covered by the
36 ps setup uncertainty. The PLL reaches exactly this frequency from the
156.25 MHz reference with N = 85 and M = 16, because 156.25 MHz x 85 / 16 =
830.078 MHz.

The PLL output is the root of the core clock tree. A clock mux after
``u_pll/clk_out`` selects ``scan_clk`` when ``test_mode`` is 1. The output
``core_clk_out`` is taken from the core clock tree, so it carries ``core_clk``
in ``func`` and ``scan_clk`` in ``shift``. ``ref_clk`` is asynchronous to
``core_clk``. The PLL control register is clocked by ``ref_clk`` and drives the
12 control pins of ``u_pll``, which are timed against the PLL's timing view
(100 ps setup and 40 ps hold to ``ref_clk``). The register changes only on a
``ref_clk`` edge, also when ``rst_n`` asserts (section Resets). Clock gates are forced open by
``scan_en`` and while the scheduling reset is asserted.

Each level's tree keeps its registers' arrivals within 30 ps of each other at
every corner. The partition's tree asks the tree builder for 30 ps. The top's
asks for 15 ps, because the builder keeps about 40 ps of its bound back for
what routing adds and the top's routed tree spread to 48 ps at a 30 ps bound
(run T11). On the routed top a scripted stage then moves the leaf buffer of
the earliest register at FF to the regular threshold, which has the same
footprint and wiring, as long as the spread at FF shrinks. In run T12 it took
four leaf buffers of the south bus station and brought the spread from 30.2 to
26.9 ps. Each partition's clock pin is delayed until its registers arrive
with the spine's, and flat timing holds every partition's mean arrival within
30 ps of the spine's.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 25 20 55

   * - Signal
     - Direction
     - Method
   * - Settings word (12 bits)
     - core to ref
     - Frozen in the transfer register five core cycles before its toggle is
       raised. The toggle crosses through a two-flop synchroniser, and the
       word is sampled after it.
   * - Acknowledge toggle
     - ref to core
     - Two-flop synchroniser.
   * - Stable flag
     - ref to core
     - Two-flop synchroniser.
   * - ``lock``
     - PLL to ref
     - Two-flop synchroniser.
   * - ``rst_n``
     - port to each domain
     - Asynchronous assertion, release through one synchroniser per clock.
       The PLL control register takes the assertion too through a further
       two-flop synchroniser on ``ref_clk``.

PLL settings
------------

The PLL multiplies ``ref_clk`` by N/M. Its 12-bit control word holds N in bits
6:0 and M in bits 11:7. The control register resets to N = 85 and M = 16, the
word 0x855, which gives 830.078 MHz. A setting is accepted when M is at least 1,
N is at least 2M and 16N is at most 85M. This admits outputs from 312.5 MHz to
830.078 MHz and no setting above the signed-off clock. The PLL model never locks
outside these settings. Of the 3,968 words with M at least 1, 1,510 are
accepted.

.. list-table:: Accepted settings
   :header-rows: 1
   :widths: 12 14 14 30

   * - M
     - N from
     - N to
     - Highest output (MHz)
   * - 1
     - 2
     - 5
     - 781.250
   * - 2
     - 4
     - 10
     - 781.250
   * - 3
     - 6
     - 15
     - 781.250
   * - 4
     - 8
     - 21
     - 820.313
   * - 5
     - 10
     - 26
     - 812.500
   * - 6
     - 12
     - 31
     - 807.292
   * - 7
     - 14
     - 37
     - 825.893
   * - 8
     - 16
     - 42
     - 820.313
   * - 9
     - 18
     - 47
     - 815.972
   * - 10
     - 20
     - 53
     - 828.125
   * - 11
     - 22
     - 58
     - 823.864
   * - 12
     - 24
     - 63
     - 820.313
   * - 13
     - 26
     - 69
     - 829.327
   * - 14
     - 28
     - 74
     - 825.893
   * - 15
     - 30
     - 79
     - 822.917
   * - 16
     - 32
     - 85
     - 830.078
   * - 17
     - 34
     - 90
     - 827.206
   * - 18
     - 36
     - 95
     - 824.653
   * - 19
     - 38
     - 100
     - 822.368
   * - 20
     - 40
     - 106
     - 828.125
   * - 21
     - 42
     - 111
     - 825.893
   * - 22
     - 44
     - 116
     - 823.864
   * - 23
     - 46
     - 122
     - 828.804
   * - 24
     - 48
     - 127
     - 826.823
   * - 25
     - 50
     - 127
     - 793.750
   * - 26
     - 52
     - 127
     - 763.221
   * - 27
     - 54
     - 127
     - 734.954
   * - 28
     - 56
     - 127
     - 708.705
   * - 29
     - 58
     - 127
     - 684.267
   * - 30
     - 60
     - 127
     - 661.458
   * - 31
     - 62
     - 127
     - 640.121

The lowest output of every row is 312.5 MHz (N = 2M).

A settings change runs in this order:

1. A partition checks the word against the accepted settings and passes it to
   the spine. Of several words in one cycle the lowest port wins.
2. If no transfer is under way, the spine freezes the word in the transfer
   register and asserts the scheduling reset. The transfer register stays
   frozen until the scheduling reset ends.
3. Once the scheduling reset has reached every scheduling flop, the core side
   raises the toggle. It waits five core cycles after the freeze, which is the
   depth of the reset path from the transfer flag through the reset
   controller's output flop and the three reset stages. The control pins
   therefore never change while a request, match or grant is running, at
   every accepted setting. At 312.5 MHz the five cycles last 16 ns, longer
   than the two ``ref_clk`` cycles that the toggle's synchroniser can take, so
   an earlier toggle could change the clock inside the last cycle before the
   reset.
4. The reference side loads the control register from the transfer register.
5. The reference side ignores ``lock`` for 32 ``ref_clk`` cycles, because lock
   falls only some time after a control change, and then waits until lock has
   been high for 64 consecutive ``ref_clk`` cycles. It then sets the stable flag.
6. The stable flag is synchronised into the core domain and the scheduling
   reset ends, after at least four core cycles.

If the stable flag is not set within 4,096 ``ref_clk`` cycles (26.2 us) of a
load, the control register returns to 85/16 and the wait starts again as after a
load. Release of ``rst_n`` is treated as a load of 85/16. The cycle numbers of
this sequence at the ports are given in the interface document.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 24 30 28

   * - Reset
     - Asserted by
     - Resets
     - Does not reset
   * - ``rst_n``
     - Port ``rst_n``, low, asynchronous
     - Everything with a reset: the ``ref_clk`` domain (control register to
       85/16, handshake, counters, stable flag), the core side of the handshake,
       the reset controller and, through the scheduling reset, all scheduling
       logic
     - Memory contents, bus stations
   * - Scheduling reset
     - ``rst_n``, stable flag low (lock not yet stable, or lost), a settings
       transfer under way
     - Every scheduling flop in the spine and the partitions (queues, matches
       and grants in flight, pointers, length counters, class offsets, slot
       time)
     - The ``ref_clk`` domain, the PLL control register, the settings
       handshake, the reset controller, memory contents, bus stations

The scheduling reset is the one reset of a single domain. There is no reset of
the ``ref_clk`` domain alone, because that domain is reset only by ``rst_n``,
which resets the whole block. The bus stations have no reset and pass data in
every cycle, also during either reset. In ``shift`` mode (``test_mode`` 1) the
scheduling reset follows ``rst_n`` only and ``lock`` is ignored.

``rst_n`` asserts the synchronisers, the reset controller and the settings
handshake asynchronously, so they are known before the PLL runs. The PLL
control register takes the assertion from a two-flop synchroniser on
``ref_clk`` and returns to 85/16 at the third or fourth ``ref_clk`` edge after
``rst_n`` falls, so its pins change only on a ``ref_clk`` edge, with the PLL's
setup and hold met, also when ``rst_n`` falls at a random time. ``ref_clk``
runs from power-up, so the register holds 85/16 before the PLL first locks. The scheduling reset leaves the reset controller's output flop and
passes three register stages: stage 1 in the spine (one flop per partition and
per group of spine units, driving the partition pin ``rst_n``), stage 2 (the
partition's input flop or the spine unit's flop) and stage 3 (replicated
distribution flops). Stage 3 resets every scheduling flop synchronously. The
depth is the same everywhere, so every scheduling flop enters and leaves reset
on the same edge. ``req_ready`` and ``req_flush`` are flops reset by stage 3. The
scheduling reset lasts at least four cycles of a running clock, and clock gates
are forced open while it is asserted.

No memory is initialised after reset. Class queue validity is held in
registers, and buffer entries are first allocated from a watermark counter, so
a port accepts a request in the first cycle after the scheduling reset ends.

Test modes and scan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Function
   * - ``func``
     - 0
     - 0
     - Core clock from the PLL
   * - ``shift``
     - 1
     - 1
     - Core clock from ``scan_clk`` at 100 MHz, PLL bypassed, clock gates
       forced on, every chain shifts
   * - ``capture``
     - 1
     - 0
     - Core clock from ``scan_clk`` at 100 MHz, PLL bypassed, each clock gate
       on its own enable, every scan flop loads its functional input

Revision B0 leaves ``scan_en`` free in ``shift`` and times it there (section
Revision B0); the table gives the modes as revision A and the grade sign them
off. A scan pattern is loaded in ``shift``, captured by one ``scan_clk`` edge in
``capture`` and unloaded in ``shift``. In both test modes the bypass mux
selects ``scan_clk``, the scheduling reset follows ``rst_n`` only and ``lock``
is ignored. ``ref_clk`` runs at 156.25 MHz in every mode, and its domain stays
off the chains.

The clock gates' test input is ``scan_en & test_mode``, which is low in
``capture``. Each gate then runs on its own enable, as in ``func``, so a gated
flop loads its functional input only when the loaded state enables its gate,
and keeps its shifted value otherwise. For example, with port 0's
``offset_valid`` loaded high, ``offset_class`` at 2 and the slot timer in cycle
15, class offset entry 2 of port 0 loads the offset value while entry 5 keeps
its shifted value. This keeps the gates' enable logic under test.

Capture is timed at SS and FF at both levels and flat across them, with the
port budgets of ``shift`` (section Timing budgets). Hold in ``capture`` is the
same problem as in ``func``, because the tree after the bypass mux is shared
and ``test_mode`` only switches the mux and masks the reset request. The
partition has no timing exception in any mode. The top's exceptions hold in
``capture`` for the same reasons as in ``func`` and ``shift``:

.. list-table:: Timing exceptions of the top
   :header-rows: 1
   :widths: 30 16 54

   * - Paths
     - Modes
     - Reason
   * - From ``rst_n``: maximum delay of one core period without clock
       latency, no hold check
     - all
     - ``rst_n`` asserts asynchronously and is released through one
       synchroniser per clock, in test modes too, so its recovery and
       removal paths are bounded instead of timed to a clock.
   * - From ``u_pll/lock``: maximum delay of one core period, no hold check
     - all
     - ``lock`` is asynchronous and reaches only its two-flop synchroniser in
       the ``ref_clk`` domain, which runs in every mode. The PLL's view gives
       ``lock`` no arc, so in revision A and the grade the pin is no start
       point and the bound applies to no path. Revision B0 gives the pin a
       start point (section Revision B0).
   * - Between the core clock (``core_clk``, or ``scan_clk`` in ``shift`` and
       ``capture``) and ``ref_clk``: maximum delay of one core period, no
       hold check
     - all
     - The core side freezes the settings word before its toggle crosses, and
       the reference side samples it only after a two-flop synchroniser.
   * - From ``scan_en``: eight cycles for setup, no hold check
     - layout flow only, revision A and the grade
     - ``scan_en`` is held constant by case analysis in every signed-off
       mode. The flow leaves it free so that its buffer tree is repaired for
       slew and load. Revision B0 has no such exception (section Revision
       B0).

Every core-domain flop of the scheduling logic and of the bus stations is on a
scan chain. Each partition has four chains of 565 and 566 flops. The spine has
four chains of 364 and 365 flops, cut from its 1,458 scan flops in equal shares
(run T5). Shift time is set by the longest chain, so balance is measured as the
longest chain against the mean over all 36 chains (every scan flop over 36),
and the longest must stay within 10% of that mean. With 19,554 scan flops the
mean is 543.2 and the longest chain of 566 flops is 4.2% over it (run T9). The
spine's shorter chains cost no shift cycles. The top brings all 36 to its own ports,
partition k on ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` and the spine on
bits 35:32. The kit's scan flop has an inverted output only, so every stage of
a chain inverts. A chain of odd length therefore ends in an inverter, and every
chain is non-inverting from ``scan_in`` to ``scan_out``.

The kit has no scan flop with asynchronous reset, so these flops are left off
the chains:

.. list-table:: Flops left off the scan chains
   :header-rows: 1
   :widths: 35 65

   * - Group
     - Flops
   * - Reset synchronisers
     - The ``rst_n`` synchroniser of ``core_clk`` and that of ``ref_clk``
   * - Reset controller
     - Scheduling reset output flop, its length counter and the synchroniser
       of the stable flag
   * - Core side of the settings handshake
     - Transfer register, the wait flag and counter before the toggle,
       request toggle and the synchroniser of the acknowledge toggle
   * - ``ref_clk`` domain
     - Every flop: PLL control register, the reference side of the handshake
       with its synchroniser, the ``lock`` synchroniser, the wait and lock
       counters and the stable flag

Partitions (input_scheduler)
----------------------------

Each port has 16 VOQs of 8 first-in first-out deadline classes, so a
partition holds 2 x 16 x 8 = 256 class queues. The number of deadline classes
per VOQ is the parameter ``NUM_CLASSES``. It may be set from 4 to 8 and is 8,
the top of that range, because the partition with eight classes is well below
its planned size (see Cell count). The memory sizes below do not change with it.

Memory map and word layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 28 40

   * - Memory
     - Count
     - Address
     - Contents
   * - ``fakeram_256x64``
     - 2
     - Buffer entry 0 to 255 (one memory per port)
     - Descriptor of a buffered cell, or the free-list link of a free entry
   * - ``fakeram7_256x32``
     - 1
     - {port (1), VOQ (4), class (3)}
     - State of one class queue
   * - ``fakeregfile_32x46``
     - 3
     - {port (1), VOQ (4)}
     - Head deadlines of the classes of one VOQ

In an address the port bit is 0 for port 2k and 1 for port 2k+1, and the VOQ is
the destination output. Class addresses at or above ``NUM_CLASSES`` are not
used.

.. list-table:: Descriptor word (``fakeram_256x64``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - next
     - Next entry of the class queue, or of the free list for a free entry
   * - 48:8
     - handle
     - Line-card buffer handle (41 bits)
   * - 62:49
     - arrival
     - Slot time T at acceptance (14 bits)
   * - 63
     - unused
     - Written as 0

.. list-table:: Queue-state word (``fakeram7_256x32``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - head
     - First entry of the class queue
   * - 15:8
     - tail
     - Last entry of the class queue
   * - 24:16
     - count
     - Cells in the class queue, 0 to 256
   * - 31:25
     - unused
     - Written as 0

.. list-table:: Deadline word (``fakeregfile_32x46``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - field 0
     - Head deadline of class r
   * - 27:14
     - field 1
     - Head deadline of class r + 3
   * - 41:28
     - field 2
     - Head deadline of class r + 6
   * - 45:42
     - unused
     - Never written

Class c is held in register file r = c mod 3, field c div 3. With 8 classes the
register files hold classes 0, 3, 6 and 1, 4, 7 and 2, 5. Every class of a VOQ
is thus read in one cycle from the three register files, and for every
``NUM_CLASSES`` from 4 to 8 all three are in use. A field is written alone
through the register file's bit write mask. A field is meaningful only while its
class queue is valid.

The descriptor and queue-state memories have no write mask, so every write is a
whole word. Linking a new cell behind the tail is a read-modify-write of the
tail's descriptor.

.. list-table:: Registers of a partition
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Size
     - Reset value
   * - Class queue valid
     - 256 x 1
     - 0
   * - Free-list head, per port
     - 8 bits
     - Not used until the watermark reaches 256
   * - Watermark, per port
     - 9 bits
     - 0
   * - Aged flag, per buffer entry
     - 2 x 256 x 1
     - Cleared on allocation
   * - VOQ length
     - 32 x 9 bits
     - 0
   * - Class offset
     - 2 x 8 x 12 bits
     - 0
   * - Grant hold, per port
     - 48 bits and a valid bit
     - Valid bit 0
   * - Slot time T
     - 14 bits
     - 0

Per-slot operation schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue engine issues at most one operation per cycle, in fixed cycles of the
slot. A partition serving ports 2k and 2k+1 issues in slot S + 1:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle k
     - Operation
   * - 1
     - Dequeue D0 for the match of port 2k in slot S
   * - 2
     - Dequeue D1 for the match of port 2k+1 in slot S
   * - 3
     - Enqueue E0 of the cell request accepted by port 2k in slot S
   * - 4
     - Enqueue E1 of the cell request accepted by port 2k+1 in slot S

Each operation then uses the memory ports in fixed cycles of the reservation
table below, and every step of port 2k+1 comes one cycle after the same step of
port 2k. Descriptor memory 0 belongs to port 2k and descriptor memory 1 to port
2k+1. An enqueue pops the free list only once its port's watermark has reached
256. A dequeue writes the deadline of its new head only when the class queue
stays non-empty, and an enqueue writes a deadline only when its target class
queue was empty.

.. list-table:: Reservation table, cycle k of slot S + 1
   :header-rows: 1
   :widths: 8 20 18 18 18 18

   * - k
     - Register files
     - Queue-state memory
     - Descriptor memory 0
     - Descriptor memory 1
     - Other
   * - 1
     - D0 read
     -
     -
     -
     -
   * - 2
     - D1 read
     -
     -
     -
     -
   * - 3
     -
     -
     - E0 free-list pop
     -
     -
   * - 4
     -
     - D0 read
     - E0 new-entry write
     - E1 free-list pop
     -
   * - 5
     -
     - D1 read
     - D0 head read
     - E1 new-entry write
     -
   * - 6
     -
     - D0 write
     - D0 next read
     - D1 head read
     -
   * - 7
     -
     - D1 write
     - D0 free-list push
     - D1 next read
     -
   * - 8
     - D0 head deadline write
     - E0 read
     -
     - D1 free-list push
     -
   * - 9
     - D1 head deadline write
     - E1 read
     - E0 tail read
     -
     -
   * - 10
     - E0 head deadline write
     - E0 write
     - E0 tail-link write
     - E1 tail read
     -
   * - 11
     - E1 head deadline write
     - E1 write
     -
     - E1 tail-link write
     -
   * - 12
     -
     -
     -
     -
     - Grants of the matching of slot S leave the block
   * - 13
     - Deadline sweep read
     -
     - Age sweep
     -
     - Length counters add the cells accepted in slot S - 1, at the end of
       the cycle
   * - 14
     -
     -
     -
     - Age sweep
     -
   * - 15
     - Deadline sweep write
     -
     -
     -
     - Class offsets accepted in slot S written at the end of the cycle

Operations on one VOQ take effect exactly in issue order (D0, D1, E0, E1, then
those of the next slot). The table gives this order without forwarding or
stalls, because every write comes before any later read that depends on it. The
register-file writes of a slot end in cycle 11, before the dequeue reads of the
next slot. A dequeue writes its class queue's state, or clears the queue's
validity bit, in cycle 6 or 7, before the enqueue of the same port reads them
in cycle 8 or 9. Operations of the two ports never share a VOQ, because the
port is part of every address.

The dequeue for a match of slot S therefore sees exactly the cells accepted in
slots up to S - 1 that have not yet been dequeued. The match itself rests on
cells accepted up to slot S - 3, so a dequeue never finds its VOQ empty.

The grant word is loaded into its port's grant hold at the end of cycle 6
(port 2k) or 7 (port 2k+1) and leaves the block in cycle 12 of the same slot.
A port has one dequeue per slot, always issued in the same cycle, so one hold
register per port is enough.

.. list-table:: Memory port occupancy at saturation
   :header-rows: 1
   :widths: 30 50 20

   * - Memory port
     - Accesses per slot
     - Busy cycles, at most
   * - Descriptor memory, each
     - Enqueue 4, dequeue 3, age sweep 1
     - 8 of 16
   * - Queue-state memory
     - One read and one write per operation
     - 8 of 16
   * - Register-file read
     - Two dequeues, deadline sweep
     - 3 of 16
   * - Register-file write
     - Four operations, deadline sweep
     - 5 of 16

At saturation a partition runs two enqueues and two dequeues per slot, one of
each per port.

Grant latency
~~~~~~~~~~~~~

The worst case is a match at visit 15 of slot S.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle after the boundary of slot S
   * - Match decided at visit 15
     - 15
   * - Match at the partition pins
     - 16
   * - Deadline words read for port 2k or 2k+1
     - 17 or 18
   * - Class chosen, class queue state read
     - 20 or 21
   * - Head descriptor read
     - 21 or 22
   * - Grant word in the grant hold
     - from 23 or 24
   * - Grant leaves the block
     - 28

The limit is 28 cycles from the slot boundary, and every grant leaves exactly
then.

Deadline rules
--------------

All deadlines and slot times are 14 bits wide and wrap. sdiff(x, y) is the
signed 14-bit difference ((x - y + 8192) mod 16384) - 8192. Time T counts slots
from the end of the scheduling reset.

The head deadline of a class queue is stored when a cell becomes its head, which
happens on an enqueue into an empty class queue or on a dequeue that leaves the
class queue not empty. For an operation issued in slot time T on a cell of
class c with arrival slot a, the stored deadline is:

- T - 4096 when the cell's true age T - a is 4,096 slots or more
- a + offset[port][c] mod 16384 otherwise

The true age comes from the entry's aged flag, ORed with (T - a) mod 16384 >=
4096. The descriptor age sweep reads one entry of each descriptor memory per
slot, port 2k's in cycle 13 and port 2k+1's in cycle 14, and sets the flag of
an entry whose (T - a) mod 16384 is 4,096 or more. It passes over all 256
entries every 256 slots. The flag is cleared when the entry is allocated.

A dequeue issued in slot time T chooses among the valid classes of its VOQ the
one with the smallest key max(sdiff(d, T), -4096), where d is the stored head
deadline. Of equal keys the lower class wins.

Class offsets are below 4,096 slots, so a freshly stored deadline lies from
T - 4096 to T + 4095 and every key lies from -4096 to 4095. The comparison of
keys is therefore exact. The deadline sweep keeps stored values from wrapping.
It takes one VOQ per slot in turn, reads its deadline word in cycle 13 and
moves any stored d with sdiff(d, T) < -4096 to T - 4096 with a write in cycle
15. No operation is in flight in cycles 13 to 15, so the sweep never skips a
VOQ and never has a write cancelled, and it visits every VOQ once in 32 slots.
It must reach every VOQ within 4,096 slots of a deadline falling more than
4,096 slots behind T, or the stored value reads as a future deadline. The sweep
has no other effect, because the choice clamps the key at -4096.

A class offset is 12 bits and is reset to 0 by the scheduling reset. The
interface document gives the slot from which a written offset is used.

Some internal choices are left free, because no port shows them:

- The rank given to a class whose queue is not valid may be any value above
  the highest valid key, since such a class takes no part in the choice.
- The deadline sweep may rewrite a deadline at any visit from 4,096 to 8,192
  slots after it fell behind T, because the choice clamps its key to -4096
  until then.
- The order in which a port hands out its 256 buffer entries after a
  scheduling reset is free. An entry is flagged aged between ages 4,096 and
  4,351 slots, and the flag alone decides a choice only from an age of 16,384.
- The offset table is read only at the ends of cycles 4, 5, 9 and 10, so a
  write anywhere from the end of cycle 10 of slot s + 1 to the end of cycle 4
  of slot s + 2 is equivalent. Only the slot from which a new offset is used is
  specified.
- The registers that carry an offset word before it is written to the table,
  and the request word register before a port's first transfer after a reset,
  have no specified reset value, because nothing reads them until they are
  loaded.
- ``pll_settings`` has no defined value while ``pll_settings_valid`` is low,
  and the spine reads it only with that bit set.

ECO 1: buffer limit per port
----------------------------

Line cards come with buffer pools of different sizes, so ECO 1 lets each port
take a configurable share of its 256 buffer entries. The interface document
defines the buffer limit word, the cycle from which a limit governs
``req_ready`` and the outcome of every collision. ECO 1 is made on the routed
partition of release 1.1, and its pins and outline stay, so the top keeps its
netlist, placement and wiring.

The request intake keeps the limit as the headroom limit(p) - in_use(p), a
10-bit signed register beside the use counter, reset to 256. Ready compares the
headroom with constants chosen by the cell counted and the grant of the
current cycle, so both of the compares of release 1.0 change: the use at or
above the limit, and the use at the limit less one with a cell accepted at the
pins. Both come from registers only, and the request pins still meet one
AND-OR before the ready register. A step of one in either direction is written
out as logic, so that synthesis shares no adder between it and the limit write.

A limit word accepted in slot s is decoded from the word register in cycle 0 of
slot s + 1 into a flag, when its value also goes to the offset value register
(bits 20:9 of every slot's word). In cycle 1 the headroom is written as the
value less the use. A cell counted in cycle 1 is taken off in cycle 2 by a
second flag, so the new limit governs ``req_ready`` from cycle 3. Each port
adds 12 flops (headroom, the limit flag and the step flag), 24 per partition.
They are scan flops on a leaf buffer of their own for each port
(``BUFx5_ASAP7_75t_R``). Both leaf buffers hang on one tap
(``BUFx4_ASAP7_75t_L``) on the net above the fanout buffer that drives the
request registers' leaves, which the ECO sizes up to ``BUFx10_ASAP7_75t_L``,
so that the released clock net carries one small input more and not two leaf
buffers. They join chain 2 of the partition right after the
port 0 request register, which makes that chain 589 flops. The longest of the
36 chains is then 7.4% over their mean of 548.5.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Quantity
     - Derivation
     - Value
   * - Slot
     - 2,048 bits / 128 bits per cycle
     - 16 cycles, 19.28 ns
   * - Clock
     - 106.25 Gb/s / 128 = 156.25 MHz x 85 / 16
     - 830.078 MHz, 1.205 ns
   * - Request word
     - type 2 + destination 4 + class 3 + handle 41 + reserved 14
     - 64 bits
   * - Grant word
     - handle 41 + destination 4 + class 3
     - 48 bits
   * - Descriptor word
     - next 8 + handle 41 + arrival 14
     - 63 of 64 bits
   * - Queue-state word
     - head 8 + tail 8 + count 9 (0 to 256)
     - 25 of 32 bits
   * - Deadline words
     - 8 classes x 14 bits in three words of 3 x 14 bits
     - 112 of 138 bits
   * - Queue-state depth
     - 2 ports x 16 VOQs x 8 classes
     - 256 words
   * - Register-file depth
     - 2 ports x 16 VOQs
     - 32 words
   * - Weight
     - floor(log2(256)) + 1
     - at most 9, 4 bits
   * - Age sweep period
     - 256 entries, one per port and slot
     - 256 slots, against 12,288
   * - Deadline sweep period
     - 32 VOQs, one per slot
     - 32 slots, against 4,096
   * - Offset and clamp span
     - keys from -4096 to 4095
     - below 2^13, exact
   * - Grant latency
     - release at cycle 12 of slot S + 1
     - 28 of 28 cycles
   * - Matcher loop
     - masked weights, 120 comparisons, mask update (estimate)
     - about 450 ps of 1,169 ps
   * - SRAM read to next address
     - estimate from the abstract views
     - about 0.46 ns

The age sweep must see an entry while (T - a) mod 16384 is 4,096 or more, which
lasts 12,288 slots from the entry's 4,096th slot. 4,096 slots are 79 us.

Cell count
----------

The partition was synthesized with eight deadline classes and placed and routed
in run P1. No logic was added or removed to reach these counts.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - Part
     - Plan
     - Measured
     - Planned now
   * - ``input_scheduler``
     - 22,000 cells
     - 11,310 cells after synthesis (2,262 flops, 24 clock gates) and its six
       memories, 13,951 cells placed and routed (run S1)
     - about 14,000 cells
   * - Spine
     - 13,000 cells
     - 4,403 cells after synthesis, 1,088 of them bus-station flops, and
       about 9,500 placed with the tree, scan and repair cells (run S2)
     - about 9,500 cells

The whole block is therefore planned at about 121,000 placed standard cells,
eight partitions of 13,951 cells and the top level's own cells, instead of
189,000.
The 48 memories and the PLL are unchanged. The cell ceilings of 44,000 for a
partition and 26,000 for the top level still hold.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 05ca51c. A later change needs a reason from a
report, a review or a failing test.

Floorplan
---------

The die holds two columns of four partitions around a central spine, about 4:5
in width to height. Both outlines are derived from the synthesized size, the
partition's in run S1 and the top level's in run T7.

Partitions
~~~~~~~~~~

.. list-table:: Partition outline (run P4)
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Derivation
     - Value
   * - Memories
     - 2 x (16.72 x 42) + 8.36 x 42 + 3 x (6.08 x 16.8) um2
     - 2,062 um2
   * - Cells after synthesis
     - cells with their scan twins
     - 1,724 um2
   * - Routed cells
     - 1,724 um2 x 1.133 for repair, hold cells and the clock tree
     - 1,954 um2
   * - Area at 53%
     - (1,954 um2 of cells + 2,062 um2 of memories + 58 um2 of taps) / 0.53
     - 7,687 um2
   * - Core at the plan's aspect of 110:84
     - width sqrt(7,687 x 110 / 84) um, height 7,687 um2 / width
     - 100.3 x 76.6 um
   * - North edge
     - 16.72 + 9.6 + 16.72 + 8.36 + 18.3 + 6.08 um of memories and pin
       channels, 2 um halo, 14 um of rows beside them
     - at least 91.8 um
   * - West edge
     - descriptor memory 42 um, halo 2 um, clearance 2 um, 232 request and
       grant pins x 0.096 um (two M4 tracks)
     - at least 68.3 um
   * - Core
     - 100.3 x 76.6 um rounded down to 0.432 um steps of the die and to rows
     - 100.224 x 76.410 um
   * - Die
     - core + 2 x 0.864 um by core + 2 x 1.08 um
     - 101.952 x 78.570 um (8,010 um2)

Utilization counts standard cells, taps and macros over the partition core. The
area sets the outline, because the memory row and the port pins both fit within
it. The target holds for the routed partition, so the synthesized cells are
scaled by the growth measured from synthesis to the routed layout, 13.3% in run
P3. The die width steps by 0.432 um, a whole number of sites and M5 tracks.
Where the area sets a side, it is rounded down to its step, so utilization lands
just above 53% rather than below it. The routed partition of run P4 is at 53.1%.

Partition pins are on M4. The request and grant pins lie on the west edge,
which is the port edge, below descriptor memory 0 in port and bit order. The
spine interface, clock, reset and scan pins, 48 in all, lie on the east edge
with the clock pin at its middle, the spine interface above it and the reset
and test pins below it. The east column uses the same abstract mirrored.

The six memories stand flush with the north edge of the core, each with a 2 um
halo. From west to east they are descriptor memory 0 (mirrored, MY) and
descriptor memory 1, whose pin edges face each other across a 9.6 um pin
channel, then the queue-state memory (MY), whose pins face an 18.3 um channel
shared with the three register files, stacked in one column on the spine side.
Each channel is as wide as the pins that face into it need at 29 nets per um.

A partition routes on M1 to M5. VDD and VSS run as M1 and M2 rails under the
rows and as M5 straps, which are the partition's supply pins. The straps join
the memories' 96 nm M4 rails with one cut at each crossing, under a 72 nm
plate that lies inside the rail. A plate of the rail's own height is an even
multiple of the M4 width, which the rules forbid where the memories are black
boxes at the top, and two cut rows need 82 nm. Crossings whose plate would
come within 40 nm of a memory signal pin have no via (run P5).

Top level
~~~~~~~~~

.. list-table:: Top outline (run T9)
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Derivation
     - Value
   * - Spine width
     - PLL 30 um + 2 x 4 um halo + 2 x 11 um beside it
     - 60.0 um
   * - Die width
     - 2 x 5 um port strips + 2 x 101.952 um partitions + 60.0 um spine,
       273.904 um rounded up to the site grid
     - 273.942 um
   * - Die height
     - 2 x 5 um strips + 4 x 78.570 um partitions + 3 channels of 6.0 um,
       342.28 um rounded up to the row grid
     - 342.360 um
   * - Aspect
     - 273.942 / 342.360, die area 93,787 um2
     - 0.800 (4:5)
   * - Channels between partition rows
     - limit 12 um
     - 6.0 um

The 5 um strips along the west and east edges hold the top level's port
buffers, and those along the south and north edges its pin rows. The spine
width is set by the PLL with its halo. The spine's cells fill only a small part
of its area.

``u_pll`` sits at the die centre in the spine, with its centre at (136.968,
171.168), a 4 um placement blockage around it and a routing blockage on M1 to
M7 over it. The matcher is placed in a 50 um region just north of the PLL
halo, under the core bumps of the next row north. Bus station 1 is placed in a
40 um band south of the PLL halo and station 2 in a 40 um band north of the
matcher region. The stations are kept near the PLL because in run T1, where
they stood at the die edges next to the bus pins, their clock latency reached
about 700 ps against 170 ps at the partitions' clock pins. That moved the mean
clock arrival, from which the port budgets count, and broke the request
budgets.

Bus
~~~

``bus_in`` pins are on M7 along the south edge, in bit order at a 0.256 um
pitch over about 139 um around the spine's centre line. ``bus_out`` pins are at
the same x on the north edge. The bus needs 544 x 0.064 um, about 35 um, of M7
tracks, while the spine leaves about 11 um on each side of the PLL and its
halo. Between the stations the bus therefore also runs on M6 and M7 over the
inner halves of the partitions, where it shares these layers with the weight
and match wiring.

Top pins
~~~~~~~~

Ports 0 to 7 are on the west edge and 8 to 15 on the east edge, 116 pins per
port, 928 per edge. ``bus_in``, ``ref_clk``, ``rst_n``, ``core_clk_out`` and the
test pins are on the south edge near the spine's centre line, ``bus_out`` on the
north edge.

Power
-----

The top level routes signals on M1 to M7 and distributes power on M8 and M9
from a bump grid of VDD and VSS at 50 um pitch, fed into the partitions' M5
straps through via stacks.

.. list-table:: Top power grid (run T10)
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Straps
   * - M9
     - 1.5 um wide, VDD and VSS alternating every 2.5 um, three straps of
       each net under every 16 um pad
   * - M8
     - 2.0 um wide, VDD and VSS alternating every 3 um, VSS on every PLL row
   * - M5 in the spine
     - 0.12 um wide, VDD and VSS alternating every 1.35 um
   * - M5 to M8 stacks
     - Cuts 0.09 by 0.08 um apart, at most seven rows

The IR analysis feeds a point every 1.5 um along each strap that lies wholly
under a pad.

The rows beside the PLL are cut into pieces of about 10 um between its halo and
the partitions, and the clock tree's upper buffers gather there around the root.
With M5 straps of each net every 5.4 um, such a piece can meet one VSS strap
only, and in run T9 the rail carried the buffers' current 4.3 um to it (2.21%
on VSS). Each net therefore has an M5 strap every 2.7 um throughout the spine
(run T10).

``quadrant_pll`` has its own supply ``VDD_PLL`` at core voltage. Two bumps cannot
both lie over a 30 x 24 um macro on a 50 um grid, because its diagonal is 38 um
(the design review, finding DR-9). The grid is therefore anchored on the PLL
centre, which lies midway between two sites of one row, 25 um from each. Those
two sites, at (111.968, 171.168) and (161.968, 171.168), 10 um outside the
PLL's west and east edges, are the ``VDD_PLL`` bumps. ``VDD_PLL`` takes the six
M9 straps under each of its pads, two M9 straps over the middle of the PLL and
the M8 straps on the PLL's ``VDD_PLL`` rows from pad to pad. Core VDD and VSS
M8 straps cross the PLL's band beside it. No core strap crosses the PLL below
M8.

The 42 sites lie at x = 11.968, 61.968, 111.968, 161.968, 211.968 and 261.968
um and y = 21.168, 71.168, 121.168, 171.168, 221.168, 271.168 and 321.168 um
(run T9).
Apart from the two ``VDD_PLL`` sites they alternate between VDD and VSS in both
directions, with VDD on the south-west site.

The static IR-drop limit of 2% per rail is shared between the levels, because
their drops add. The IR analysis runs at the typical corner of 0.7 V. A
partition has 0.4% and the top 1.6%, which are 2.8 mV and 11.2 mV.
``VDD_PLL`` has the top's 1.6%. The PLL draws 3 mW, about 4.3 mA at 0.7 V, so
the path from its two bumps to its pins may have at most about 2.6 ohm. The IR
analysis reports the core drop at the matcher and the ``VDD_PLL`` drop. In run
S7 every partition is counted with the 31.96 mW of its own run S5, 265.9 mW in
all (estimate: typical-only memory views).

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 35 20 20 25

   * - Rail
     - Drop
     - Limit
     - Run
   * - VDD
     - 1.28%
     - 1.6%
     - S7
   * - VSS
     - 1.44%
     - 1.6%
     - S7
   * - ``VDD_PLL``
     - 0.61%
     - 1.6%
     - S7
   * - Matcher, VDD
     - 0.67%
     - 1.6%
     - R2
   * - Partition, VDD and VSS
     - 0.12% and 0.17%
     - 0.4%
     - S5

The release run R2 rebuilt the layouts of runs S5 and T12, whose drops equal
those of S7, and gave the same drops.
Every drop in this table is an estimate, because the current drawn near and
under the memories comes from their typical-only views.

.. list-table:: Macro power
   :header-rows: 1
   :widths: 35 15 20 30

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram_256x64``
     - 16
     - 2.5 mW
     - 40.0 mW
   * - ``fakeram7_256x32``
     - 8
     - 1.5 mW
     - 12.0 mW
   * - ``fakeregfile_32x46``
     - 24
     - 0.6 mW
     - 14.4 mW
   * - ``quadrant_pll``
     - 1
     - 3 mW
     - 3.0 mW (``VDD_PLL``)

The memory figures are the plan's estimates. Sign-off's power analysis of run
S5 counts 28.67 mW of memory power in each partition at the bench workload's
activity, about 229 mW for the 48 memories, from the memories' typical-only
views, so that figure is an estimate too.

Timing budgets
--------------

Timing is closed at 1.205 ns at SS, 0.63 V, 100 C with 5% OCV, and hold also at
FF, with 36 ps setup and 8 ps hold uncertainty. Paths into and out of the
memories are timed against their typical-only views with twice the derate, so
their slack at SS and FF is an estimate. Port budgets are given as the
delay outside the port, against the mean arrival of the clock at the port
registers. The same clock leaves on ``core_clk_out``.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Outside
     - Left inside
   * - Requests, ``req_ready``, ``req_flush``, grants
     - 600 ps
     - 1,205 - 36 - 600 = 569 ps
   * - ``bus_in``, ``bus_out``
     - 540 ps
     - 1,205 - 36 - 540 = 629 ps, edge to station
   * - Every port in ``shift`` and ``capture``
     - 3 ns
     - 10 - 3 = 7 ns

The request, grant, ``req_ready`` and ``req_flush`` pins of a partition connect
straight to block ports through a port buffer in the 5 um edge strip. The top
keeps 100 ps of the 569 ps for that buffer, hold buffers and wire, so the
partition sees 700 ps outside its pins. The spine interface pins connect to
spine flops up to about 200 um of buffered wire away. The spine keeps 540 ps
for its flop and that wire, leaving the partition 629 ps.

The scan pins of every partition connect to the block's scan ports on the south
edge. In ``func`` they carry the top's 600 ps port budget and up to 340 um of
buffered wire to the partitions at the north end. At about 0.7 ps per um that
wire takes 240 ps, so the partition sees 840 ps outside its scan pins. The
inside of a scan path is a single flop and its wire, which fits the 329 ps
left with room to spare. Flat timing of the release run R2 measured up to
793.0 ps outside, at ``u_sched_4/scan_in[0]``.

In ``shift`` and ``capture`` every block port has 3 ns outside. The partition
adds 400 ps for the top's wires and buffers to it on every pin, the 240 ps of
the scan wire with room for the port and hold buffers, so it sees 3.4 ns
outside each pin in both test modes.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Pins of ``input_scheduler``
     - Outside
     - Left to the partition
   * - ``req_valid``, ``req_data``, ``req_ready``, ``req_flush``,
       ``grant_valid``, ``grant_data``
     - 700 ps
     - 1,205 - 36 - 700 = 469 ps
   * - ``scan_in``, ``scan_out``
     - 840 ps
     - 1,205 - 36 - 840 = 329 ps
   * - ``rst_n``, ``slot_start``, ``weight_output``, ``weight_value``,
       ``match_valid``, ``match_output``, ``pll_settings_valid``,
       ``pll_settings``
     - 540 ps
     - 1,205 - 36 - 540 = 629 ps
   * - Every pin in ``shift`` and ``capture``
     - 3.4 ns
     - 10 - 3.4 = 6.6 ns

Between the stations the bus has a whole cycle less uncertainty, 1,169 ps, for
the run past the PLL.

The 112G grade
--------------

The next fabric generation runs the line-card lanes at 112.5 Gb/s. The core
clock stays the lane rate over 128 bits, so the 112G grade runs at 878.906 MHz
and is closed at a period of 1.1377 ns. It has the function of release 1.2,
with one change to the PLL settings below, and is built again from synthesis
to GDS in the released outline, with the released pins, memories, PLL and power
grid, so that it drops into the same chip floorplan. The slot stays 16 cycles
and the grant latency 28 cycles. Apart from the period its limits are those of
the released design, and it builds beside it under its own make targets
(``make 112g-signoff``).

878.906 MHz is 90/16 of the 156.25 MHz reference, above the released bound on
the settings. In the grade a settings word is accepted when M is at least 1, N
is at least 2M and 16N is at most 90M, in the partition's settings check, the
reference model, the PLL model and the settings tests. 1,595 of the 3,968
words with M at least 1 are then accepted. The control register still resets
to 85/16 and returns to it after 4,096 ``ref_clk`` cycles without lock, so a
grade part starts at 830.078 MHz and runs at 878.906 MHz once the 90/16 word is
written. Lock at 90/16 is outside the range that the released design asks of
the PLL, and is an assumption that the PLL's owners must confirm.

The port budgets are the released ones, so less is left inside every level.

.. list-table:: Budgets of the 112G grade
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Outside
     - Left inside
   * - Top: requests, ``req_ready``, ``req_flush``, grants
     - 600 ps
     - 1,137.7 - 36 - 600 = 501.7 ps
   * - Top: ``bus_in``, ``bus_out``
     - 540 ps
     - 1,137.7 - 36 - 540 = 561.7 ps, edge to station
   * - Partition: request, grant, ``req_ready`` and ``req_flush`` pins
     - 700 ps
     - 1,137.7 - 36 - 700 = 401.7 ps
   * - Partition: ``scan_in``, ``scan_out``
     - 840 ps
     - 1,137.7 - 36 - 840 = 261.7 ps
   * - Partition: spine interface, reset and test pins
     - 540 ps
     - 1,137.7 - 36 - 540 = 561.7 ps
   * - Every pin in ``shift`` and ``capture``
     - 3 ns at the top, 3.4 ns at a partition
     - 7 ns and 6.6 ns

At the released layouts these budgets left the partition's scan pins about
50 ps short in ``func``. A scan input path is a single scan flop and its wire,
but the hold buffers in front of it take about 240 ps at SS. They are there
for the partition's hold budget of 50 ps outside, which covers the skew
between the spine's registers and a partition's. The scan pins, however, are
driven straight from the top's scan ports, whose budgets count from the top's
mean clock arrival, and at FF the partitions' mean arrivals lie at most 4.0 ps
after the top's (flat timing of run E1). In the grade the partition's scan
pins therefore have 20 ps outside on the hold side in every mode, and flat
timing holds the top to it. The other pins keep 50 ps. The partition's layout
flow also gives ``scan_en`` the exception that the top's flow has (eight
cycles for setup, no hold check), since at 1.1377 ns its buffer tree to 2,286
scan flops missed the 840 ps budget and drew the flow's repair away from real
paths. No signed-off mode has an exception at the partition.

The grade's partition keeps the released outline of 101.952 x 78.570 um,
although its netlist is larger than the released one, so that its
utilization rises from 53.1% to about 53.6%, within a point of the target.
Its clock tree has a mean insertion of about 207 ps at SS, and the top delays
each partition's clock pin to that depth below the spine registers' mean
arrival, where the released top uses 200 ps. The top's last repair keeps
24 ps of hold at FF, where the released top keeps 12 ps, because flat timing
counts the bus ports' budgets from the mean arrival of the whole block, which
in the grade lies apart from the spine's own.

Revision B0
-----------

Releases 1.0 to 1.2.1 are revision A: the layout of release 1.1, and ECO 1
made on that database for the parts already built. Revision B0 takes ECO 1's
function into a layout that the flow builds in full from RTL, with no hand
edit and no functional ECO stage, so that later changes start from a database
that ``make`` rebuilds. From release 1.4 it is the design of record.

- Function: that of release 1.2.1 (section ECO 1: buffer limit per port), with
  the PLL control path of release 1.6 (below). Its sources are the released
  RTL, reference model, testbench and PLL model with ECO 1's patches and those
  of the PLL control path, applied to a copy as for ECO 1. The 112G grade's settings bound is
  not in B0: an 830 MHz part keeps 16N at most 85M, since it cannot be set
  above the clock that it is signed off at.
- Layout: the released partition outline of 101.952 x 78.570 um (given to the
  floorplan, as in the grade), pins, memories, PLL, power grid and layers, so
  that B0's abstracts are the released ones and B0 drops into the same chip
  floorplan. ECO 1's 24 registers per partition are placed, clocked and
  stitched by the flow's own stages, and the top's routed-database repair
  and clock threshold stages run as in revision A.
- Limits: those of the released design (830.078 MHz, 1.205 ns at SS with 5%
  OCV and 36 ps, hold at FF with 8 ps, the port budgets of section Timing
  budgets and the die-area goals of 8,030 and 94,000 um2).
- Constraints: the released ones with ``scan_en`` timed in ``shift``, below.

Every signed-off mode of revision A and of the grade holds ``scan_en`` by
case analysis (1 in ``shift``, 0 in ``func`` and ``capture``). Its path to the
19,554 scan-flop select pins and to the clock gates' test input
(``scan_en & test_mode``) is then timed in no signed-off mode, so a ``scan_en``
tree that settled after the capture edge would go unseen. In revision B0,
``shift`` holds ``test_mode`` high and leaves ``scan_en`` free:

.. list-table:: Test modes of revision B0
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - 0
     - 0
     - as released
   * - ``shift``
     - 1
     - free
     - as released, and ``scan_en`` from its port to every select pin and
       every clock gate's test input against ``scan_clk``, with the shift
       budgets: 3 ns outside at the top's port, 3.4 ns at a partition's
   * - ``capture``
     - 1
     - 0
     - as released

Both edges of ``scan_en`` are timed in ``shift``, so the change from shift to
capture and back is checked for setup and hold at SS and FF, at both levels
and in flat timing across them. With ``scan_en`` free, ``shift`` also times
every functional path into a scan flop under ``scan_clk``, which ``capture``
already times.

The top's layout flow times ``scan_en`` as it times the scan pins: 600 ps
outside, against the core clock, with a hold check. Revision A's flow gave it
eight core cycles and no hold check (section Test modes and scan), and with
that exception its buffer tree took up to 543 ps at SS from the top's port to
a partition pin, 143 ps over the 400 ps that a partition's shift budget allows
in the top (run B1). With 600 ps outside, the tree has about 240 ps to reach
each partition, as the scan inputs have, and the hold of its spine select pins
is repaired. The partition's flow is as released: it already times
``scan_en`` as an input with the 840 ps budget of its scan pins and a 50 ps
hold budget. Revision B0 has no timing exception from ``scan_en`` at either
level.

.. list-table:: Timing exceptions of revision B0's top
   :header-rows: 1
   :widths: 30 16 54

   * - Paths
     - Modes
     - Reason
   * - From ``rst_n``, and between the core clock and ``ref_clk``
     - all
     - as released (section Test modes and scan)
   * - From ``u_pll/lock``: a clock of its own at the pin (``pll_lock``, one
       core period), maximum delay of one core period without clock latency,
       no hold check
     - all
     - ``lock`` is asynchronous and reaches only its two-flop synchroniser in
       the ``ref_clk`` domain, which runs in every mode. The PLL's view gives
       ``lock`` no arc, so the clock makes the pin a start point, and the bound
       then holds the wire from the PLL to the synchroniser. The bound is the
       clock's only path.

From release 1.6 the PLL control path of revision B0 and of the compact
derivative differs from revision A in three points, each a patch in
``eco/pll_control`` applied to B0's sources:

- The core side raises the settings toggle five core cycles after the freeze
  (section PLL settings, step 3). Revision A raises it with the freeze, which
  at settings below 390.6 MHz can change the control pins, and the clock, in
  cycle t + 8 of a settings word accepted in cycle t.
- The control register returns to 85/16 on a ``ref_clk`` edge from a
  synchronised copy of the reset (section Resets). In revision A ``rst_n``
  resets it asynchronously, so its pins change at the instant ``rst_n`` falls,
  inside the PLL's setup and hold window for about 2% of resets at a setting
  other than 85/16.
- The top's constraints bound the wire from ``u_pll/lock`` to its
  synchroniser in every mode (table above). Revision A's bound applies to no
  path.

The compact derivative
----------------------

The fabric-element derivative for a smaller package shrinks each die quadrant,
so its scheduler must fit a smaller outline. The compact derivative (release
1.5) is revision B0's design, with B0's function, clocks, modes, ports,
memories, PLL and timing targets, laid out again in an outline sized from B0's
routed area and the top's bump lattice. Revision B0 stays the design of record
and the design that meets the 53% partition utilization of section Floorplan.
The derivative departs from that figure by intent: its outline is set by the
package's bump lattice and by B0's measured area, and its partition is about
60% utilized. Its sign-off configurations are ``input_scheduler_compact`` and
``pigfish_arb_compact``, with the limits of B0 except the die-area goals.

- Function: B0's sources exactly, the released RTL, reference model and
  testbench with ECO 1's patches applied to a copy. No RTL change: area is
  recovered by physical means only.
- Constraints: B0's files, ``scan_en`` timed in ``shift`` included. The
  partition's derived budgets stay as released (700, 840 and 540 ps in
  ``func``, 3.4 ns in ``shift`` and ``capture``), with the released
  allowances for top-level wire inside them (100 ps for request and grant,
  240 ps for the scan pins). The top's wires are shorter on the smaller die,
  so these allowances are not re-derived.
- Limits: 1.205 ns at SS with 5% OCV and 36 ps, hold at FF with 8 ps, the port
  budgets, layers, IR shares and cell ceilings of B0; die area at most
  7,300 um2 for the partition and 87,000 um2 for the top.

.. list-table:: Top outline of the compact derivative
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Derivation
     - Value
   * - Bump lattice
     - 50 um pitch, anchored on the PLL centre as released: the two
       ``VDD_PLL`` sites 25 um either side of it, a site kept only where its
       whole 16 um pad lies on the die
     - as released
   * - Least width
     - six bump columns with the PLL on the die's vertical centre line:
       5 x 50 um + 16 um. A narrower die keeps four columns, 26 core sites
       against B0's 40, and its VSS drop rises to about 2.2%, over the 1.6%
       share
     - 266.0 um
   * - Die width
     - 2 x 5 um port strips + 2 x 98.064 um partitions + 60.0 um spine,
       266.128 um rounded up to the site grid
     - 266.166 um
   * - Least height
     - 4:5 (0.78 to 0.82) at 266 um, which keeps seven bump rows
     - 324.5 um
   * - Die height
     - 2 x 5 um strips + 4 x 74.25 um partitions + 3 channels of 6.0 um,
       325.0 um rounded up to the row grid
     - 325.080 um
   * - Aspect and area
     - 266.166 / 325.080; goal at most 87,000 um2, 7.4% under the released
       94,000 um2
     - 0.819, 86,525 um2
   * - Bump sites
     - six columns by seven rows; two ``VDD_PLL``, the rest VDD and VSS
     - 42 (40 core), as B0

.. list-table:: Partition outline of the compact derivative
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Derivation
     - Value
   * - Used area
     - B0's routed partition (run B3): memories 2,062 um2, standard cells
       2,031 um2, taps 58 um2
     - 4,151 um2
   * - Core
     - 223 site steps of 0.432 um by 267 rows: about 60% utilized
     - 96.336 x 72.09 um
   * - Die
     - core + 2 x 0.864 um by core + 2 x 1.08 um; goal at most 7,300 um2, 9.1%
       under the released 8,030 um2
     - 98.064 x 74.25 um (7,281 um2)
   * - Rows below the memory row
     - 72.09 um less the descriptor memories (42 um) and halo under the
       SRAMs, less 3 x 16.8 um of register files and halo under their column
     - 28 um and 19.7 um
   * - Rows beside the memory row
     - east of the register-file column and its halo: 97.2 - 77.148 - 2 um
     - 18.1 um
   * - Port pins
     - 232 request and grant pins at two M4 tracks each below descriptor
       memory 0
     - 22.3 of 26.1 um

The memory row, halos, pin channels and pin order are the released ones, flush
with the north edge; the east column uses the same abstract mirrored. The
utilization target of the derivative is 60% within a point, counted as in
section Floorplan; its standard cells and taps fill about 60% of the row area
against about 50% in B0.

Placement and routing. The partition's placement density, 0.62 in B0, is set
again for the fuller rows: the placer's minimum feasible density rises from
0.450 to 0.547, and 0.66 is the setting at which the overflow after repair
stays within B0's and timing closes (run C1). Routability is judged against
B0's partition with the same scripts: global-route overflow of the first routes
and after repair no worse than B0's, no gcell edge over its real capacity, and
a detailed route with no violation. If the planned outline failed that, the
fallback was four more rows at a time, 4.3 um more top height per step, up to
an aspect of 0.78. Run C1 has the outcome: the overflow of the first routes
stays above B0's at every outline tried, because the register-file column
blocks M2 to M4 across 50 um of the narrower core; the README lists it as open.

Power. With B0's 40 core bump sites and the same power, nearly all of it in the
memories, the current per bump is that of B0. The top's drop of VDD, VSS and
``VDD_PLL`` is checked on the grid stage, before placement, with the
partitions' routed power and the PLL's 3 mW (``make top-grid-ir``), and again
at sign-off. A partition's drop rises with its density, within its 0.4% share.
``VDD_PLL`` keeps its two bumps and straps. On the compact top, pdngen counted
from the core edge added a 0.5 um VDD and a 0.5 um VSS strap 0.06 um apart at
the south and north edges, where M8 straps that wide need 0.5 um; the M8 lattice
therefore starts one period below the core edge, so that the strap the edge
cuts is trimmed instead (run C1). The lattice itself is unchanged.

Clock and scan. Skew is at most 30 ps at each level, and the partitions'
registers lie within 30 ps of the spine's at SS and FF; the partitions' clock
pins are balanced again to the spine's insertion on the compact die. The 36
chains stay within 10% of their mean, each chain's first and last flops near
its scan pins.
