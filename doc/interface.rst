pigfish-arb interface
=====================

pigfish_arb connects to 16 line-card ports, the crossbar's ingress cell bus, the
chip's reference clock and reset, and the test controller. Every port except
``ref_clk``, ``rst_n`` and ``scan_clk`` is synchronous to ``core_clk``, which
leaves the block on ``core_clk_out``. Each line-card port sends at most one
request per cell slot and receives at most one grant per slot. This document
gives everything seen at the ports of ``pigfish_arb`` and of its partition
``input_scheduler``. The matching rule and the deadline rules are given in the
specification.

Ports of pigfish_arb
--------------------

.. list-table::
   :header-rows: 1
   :widths: 17 8 8 14 12 41

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Function
   * - ``req_valid``
     - 16
     - in
     - west, east
     - core
     - Request offered, one bit per port
   * - ``req_data``
     - 1024
     - in
     - west, east
     - core
     - Request words, 64 bits per port
   * - ``req_ready``
     - 16
     - out
     - west, east
     - core
     - Port can accept a request
   * - ``req_flush``
     - 16
     - out
     - west, east
     - core
     - Scheduling logic in reset, accepted requests voided
   * - ``grant_valid``
     - 16
     - out
     - west, east
     - core
     - Grant in this cycle
   * - ``grant_data``
     - 768
     - out
     - west, east
     - core
     - Grant words, 48 bits per port
   * - ``bus_in``
     - 544
     - in
     - south
     - core
     - Crossbar ingress cell bus, south side
   * - ``bus_out``
     - 544
     - out
     - north
     - core
     - Crossbar ingress cell bus, north side, two cycles after ``bus_in``
   * - ``core_clk_out``
     - 1
     - out
     - south
     - core
     - Core clock from the clock tree
   * - ``ref_clk``
     - 1
     - in
     - south
     - ref
     - PLL reference, 156.25 MHz
   * - ``rst_n``
     - 1
     - in
     - south
     - none
     - Reset, active low, asynchronous assertion
   * - ``scan_clk``
     - 1
     - in
     - south
     - scan
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - 1
     - in
     - south
     - static
     - 1 selects ``scan_clk`` as core clock and bypasses the PLL
   * - ``scan_en``
     - 1
     - in
     - south
     - static
     - 1 shifts the scan chains and forces clock gates on
   * - ``scan_in``
     - 36
     - in
     - south
     - scan
     - Scan chain inputs, partition k on bits 4k+3 to 4k, spine on 35 to 32
   * - ``scan_out``
     - 36
     - out
     - south
     - scan
     - Scan chain outputs, same order as ``scan_in``

Ports 0 to 7 are on the west edge and ports 8 to 15 on the east edge. Port p
uses these bits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Bits of port p
   * - ``req_valid``, ``req_ready``, ``req_flush``, ``grant_valid``
     - bit p
   * - ``req_data``
     - 64p+63 to 64p
   * - ``grant_data``
     - 48p+47 to 48p

The block's supplies are VDD and VSS for the core and ``VDD_PLL`` for the PLL,
described in the integration notes.

Ports of input_scheduler
------------------------

Index 0 of a two-bit port belongs to port 2k of partition ``u_sched_k`` and
index 1 to port 2k+1. Wider ports are sliced the same way, the lower half for
port 2k.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk``
     - 1
     - in
     - ``core_clk`` in ``func``, ``scan_clk`` in ``shift``
   * - ``rst_n``
     - 1
     - in
     - Scheduling reset from stage 1 of the spine, active low, synchronous
   * - ``req_valid``
     - 2
     - in
     - From the block ports
   * - ``req_data``
     - 128
     - in
     - From the block ports
   * - ``req_ready``
     - 2
     - out
     - To the block ports
   * - ``req_flush``
     - 2
     - out
     - To the block ports
   * - ``grant_valid``
     - 2
     - out
     - To the block ports
   * - ``grant_data``
     - 96
     - out
     - To the block ports
   * - ``slot_start``
     - 1
     - in
     - High in the last cycle of every slot
   * - ``weight_output``
     - 4
     - in
     - Output of the visit three cycles ahead
   * - ``weight_value``
     - 8
     - out
     - Weights of that output, bits 3:0 for port 2k, 7:4 for port 2k+1
   * - ``match_valid``
     - 2
     - in
     - Match of the port at the visit one cycle earlier
   * - ``match_output``
     - 8
     - in
     - Matched output, bits 3:0 for port 2k, 7:4 for port 2k+1
   * - ``pll_settings_valid``
     - 1
     - out
     - A PLL settings word that passed the range check
   * - ``pll_settings``
     - 12
     - out
     - The control word, N in bits 6:0, M in bits 11:7
   * - ``test_mode``
     - 1
     - in
     - As at the top
   * - ``scan_en``
     - 1
     - in
     - As at the top
   * - ``scan_in``
     - 4
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - Scan chain outputs

The request, grant, ``req_ready`` and ``req_flush`` pins connect straight to the
block ports. Every input pin is registered inside the partition and every
output pin is driven by a flop.

Cycles and slots
----------------

After every scheduling reset the first cycle in which ``req_flush`` is low is
cycle 0 of slot 0. Cycle k of slot S is the cycle 16S + k after it, with k from
0 to 15. The slot time T is S mod 16384. Every cycle number in this document
counts ``core_clk`` cycles in this way.

Requests
--------

A request is transferred in a cycle in which ``req_valid[p]`` and
``req_ready[p]`` are both high. ``req_valid`` need not wait for ``req_ready``,
and the line card may raise or drop it in any cycle. A transferred word is said
to be accepted in that cycle and in its slot. A port accepts at most one word
per slot, of any type, whether it is used or discarded.

.. list-table:: Request word
   :header-rows: 1
   :widths: 14 40 46

   * - Bits
     - Cell request (type 0)
     - Configuration word (type 3)
   * - 1:0
     - Type, 0
     - Type, 3
   * - 5:2
     - Destination output
     - Bit 2 is the target, 0 for a class offset and 1 for the PLL settings.
       Bits 5:3 must be 0, except in the buffer limit word of ECO 1.
   * - 8:6
     - Deadline class
     - Class index for a class offset, must be 0 for the PLL settings
   * - 22:9
     - Line-card buffer handle, bits 13:0
     - Value (14 bits)
   * - 49:23
     - Line-card buffer handle, bits 40:14
     - Must be 0
   * - 63:50
     - Reserved, must be 0
     - Must be 0

The handle of a cell request is bits 49:9 (41 bits). The value of a
configuration word is an offset in slots for target 0. For target 1 its bits
11:0 are the PLL control word, N in bits 6:0 (``req_data`` bits 15:9) and M in
bits 11:7 (bits 20:16), and bits 13:12 must be 0.

ECO 1 adds a third configuration word, the buffer limit word. It is a type 3
word with bit 3 set and bit 2 clear, and it writes the buffer limit of the port
that accepts it (section Ready and flush) from its value in bits 22:9.

.. list-table:: Buffer limit word (ECO 1)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 1:0
     - Type, 3
   * - 3:2
     - 2 (bit 3 set, bit 2 clear)
   * - 5:4
     - Must be 0
   * - 8:6
     - Class index, must be 0
   * - 22:9
     - Buffer limit, 1 to 256
   * - 63:23
     - Must be 0

A configuration word with bits 3 and 2 both set is discarded. The class offset
and PLL settings words keep bit 3 at 0, so every word other than a buffer limit
word has the meaning that it had before ECO 1. Releases without ECO 1 discard
the buffer limit word.

A word is discarded when it is accepted but has no effect. These words are
discarded:

- type 1 or type 2
- a cell request with a reserved bit set, or with a class at or above
  ``NUM_CLASSES``
- a configuration word with a must-be-zero bit set
- a class offset of 4,096 or more, or with a class index at or above
  ``NUM_CLASSES``
- a PLL control word outside the accepted settings of the specification (M at
  least 1, N at least 2M, 16N at most 85M)
- a buffer limit word with a limit of 0 or above 256 (ECO 1)

``NUM_CLASSES`` is 8, so every 3-bit class index is in range and the class
checks discard no word.

A discarded word uses the slot's one transfer. It is not counted in the buffer
use and gets no grant, so the handshake never stalls on a bad word.

Grants
------

A grant is one cycle of ``grant_valid[p]`` high with the grant word on
``grant_data``. Every grant of the matching of slot S leaves in cycle 12 of slot
S + 1, 28 cycles after the boundary of slot S. A port therefore sees at most one
grant per slot, always in cycle 12, and the grant belongs to the matching of the
previous slot. ``grant_data`` has no defined value while ``grant_valid`` is low.
``grant_valid`` is low in every cycle in which ``req_flush`` is high.

.. list-table:: Grant word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 40:0
     - Line-card buffer handle of the granted cell
   * - 44:41
     - Destination output, the matched output
   * - 47:45
     - Deadline class of the granted cell

A grant on port i with destination o in slot S + 1 shows that the matcher
matched input i to output o in slot S, at the visit j with (S + j) mod 16 = o.
Every match gives exactly one grant, unless ``req_flush`` rises before the
grant leaves. The granted cell is the head of the class
chosen by the earliest-deadline rule of the specification, and the cells of one
class queue are granted in the order in which they were accepted.

Ready and flush
---------------

The buffer use of port p, in_use(p), rises by one in the cycle in which the port
accepts a cell request that is not discarded, falls by one in the cycle in which
that cell's grant leaves, and is 0 after every scheduling reset. It is at most
256.

The buffer limit of port p, limit(p), is 256 after every scheduling reset. A
buffer limit word accepted by port p in slot s sets it from cycle 3 of slot
s + 1 on (ECO 1). Up to cycle 2 of slot s + 1, ``req_ready[p]`` follows the
limit before the word, so a cell request accepted in cycle 0, 1 or 2 of slot
s + 1 is counted against the old limit. The limit cannot be read back. Without ECO 1
it is always 256.

``req_ready[p]`` is high in cycle t exactly when these three hold:

- the scheduling logic is out of reset (``req_flush[p]`` is low)
- port p has accepted no word earlier in the slot of cycle t
- in_use(p) is below limit(p), counting the acceptances and grants before cycle
  t and the limit in force in cycle t

An acceptance therefore never takes the use above the limit in force. A new
limit below the current use voids nothing. ``req_ready[p]`` stays low until
grants bring the use below the limit.

``req_ready`` and ``req_flush`` are registered outputs.

``req_flush[p]`` is high exactly in the cycles in which the scheduling logic is
in reset. All 16 ports raise and drop it in the same cycle. Its rise voids every
cell request accepted and not yet granted, and every class offset and buffer
limit word accepted and not yet in effect. A PLL settings word that the spine
has frozen before the rise is applied (section PLL settings sequence), unless
``rst_n`` has fallen. Every other settings word accepted before the rise is
lost. The line card may reuse or resend the handles
of voided cell requests, and must write the class offsets again, because the
scheduling reset clears them to 0. ``req_ready`` is low while ``req_flush`` is
high, and high in the first cycle after it, so a port accepts a request in the
first cycle after every reset.

Weights
-------

The matcher sees each VOQ (input i, output o) through its length len(i, o), the
count of its cells that are counted for matching. A cell request accepted in
slot s is added to len at the end of cycle 13 of slot s + 2. It counts in every
visit of the matchings of slot s + 3 and later, and in no visit of slot s + 2 or
earlier. A match of (i, o) in slot S removes one cell from len(i, o) before any
later visit of o, the next of which is in slot S + 1. The weight is 0 for an
empty VOQ and floor(log2(len)) + 1 otherwise. The matching rule of the
specification gives the match of every visit from these weights.

Configuration
-------------

Configuration words write three kinds of register, the buffer limit from ECO 1
on. None can be read back.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 20 26

   * - Register
     - Written by
     - Size
     - Reset
     - Takes effect
   * - Class offset of port p, class c
     - Type 3, target 0, class index c, accepted by port p
     - 12 bits
     - 0, by the scheduling reset
     - In head deadlines loaded from slot s + 2 on
   * - PLL control
     - Type 3, target 1, accepted by any port
     - 12 bits
     - {M, N} = {16, 85}, the word 0x855, by ``rst_n`` only
     - After the settings sequence
   * - Buffer limit of port p (ECO 1)
     - Type 3, bits 3:2 at 2, accepted by port p
     - 9 bits, 1 to 256
     - 256, by the scheduling reset
     - In ``req_ready[p]`` from cycle 3 of slot s + 1 for a word accepted in
       slot s

A class offset accepted in slot s is written at the end of cycle 15 of slot
s + 1. A head deadline is computed when its cell becomes the head of its class
queue (see the deadline rules of the specification). Heads loaded by operations
issued in slot s + 1 or earlier use the old offset, and heads loaded from slot
s + 2 on use the new one. A head deadline already stored keeps its value.

PLL settings sequence
---------------------

A PLL settings word accepted in cycle t, while no transfer is under way, shows
at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Seen at the ports
   * - t
     - Port p accepts the word
   * - t + 1 to t + 8
     - Ports go on accepting words and grants go on leaving. Every word
       accepted in these cycles is voided at t + 9, and a settings word among
       them is discarded.
   * - t + 9
     - ``req_flush`` rises and ``req_ready`` falls on every port
   * - afterwards
     - The control pins change and ``core_clk_out`` follows the PLL while it
       relocks
   * - end of the reset
     - ``req_flush`` falls on every port and ``req_ready`` rises. This cycle is
       cycle 0 of slot 0 at the new frequency.

The reset ends once lock has been high for 64 consecutive ``ref_clk`` cycles
after an initial 32 cycles in which lock is ignored, so it lasts at least 96
``ref_clk`` cycles (614.4 ns) from the load of the control register. Lock
passes a two-flop synchroniser, so the reference side sets its stable flag at
the 66th rising edge of ``ref_clk`` after lock rises, or 64 edges after the
ignored cycles end if lock rose within them. ``req_flush`` falls at the seventh
rising edge of ``core_clk`` after that ``ref_clk`` edge. After a load the
reference side also acknowledges the word one ``ref_clk`` cycle after it sets
the flag, and ``req_flush`` then falls at the seventh rising edge of
``core_clk`` after the acknowledge. Each crossing can take one cycle more when
its synchroniser resolves late. If lock
has not been stable within 4,096 ``ref_clk`` cycles (26.2 us) of the load, the
control register returns to 85/16 and the wait starts again. The block then
resumes at 830.078 MHz without ``rst_n``. A setting that the PLL never locks to
therefore costs one timeout and one relock at 85/16.

In ``capture`` a settings word asserts no scheduling reset, and whether it
reaches the control register is free.

Releases 1.0 to 1.5 can change the control pins, and the clock, inside cycle
t + 8 at settings below 390.6 MHz, and at the instant ``rst_n`` falls (release
notes, section Release 1.6).

In the 112G grade a settings word is accepted when M is at least 1, N is at
least 2M and 16N is at most 90M, so 90/16 (878.906 MHz from the 156.25 MHz
reference) is accepted and 91/16 is discarded like any other word outside the
range. The control register still resets to 85/16 and returns to 85/16 after
the timeout, so a grade part starts at 830.078 MHz and runs at 878.906 MHz once
the 90/16 word has been written.

Resets
------

``rst_n`` resets the whole block. Its assertion is asynchronous.
``req_flush`` rises and ``req_ready`` falls at the fourth rising edge of
``core_clk`` after ``rst_n`` falls, provided the clock runs. In ``capture`` the
edges counted here and at power-up are those of ``scan_clk`` at
``core_clk_out``. The control register returns to 85/16 at the third or
fourth rising edge of ``ref_clk`` after ``rst_n`` falls. That is more than
12.8 ns after the fall, later than the fourth core edge at every accepted
setting, so the clock changes only after ``req_flush`` has risen. After
``rst_n`` rises, the block waits for the PLL
as after a settings change and starts with cycle 0 of slot 0. At power-up
``req_ready``, ``req_flush`` and ``grant_valid`` are defined from the fifth
rising edge of ``core_clk_out`` with ``rst_n`` low, also when ``rst_n`` has
risen before it. One edge more than after a running reset is allowed because
the reset synchronizer can power up low, and
the scheduling reset then takes hold at the first clock edge instead of when
``rst_n`` falls. The PLL model holds ``clk_out`` low until the PLL first locks.

The scheduling reset alone is asserted by a settings change and by a loss of
lock. The ports see ``req_flush`` high and ``req_ready`` and ``grant_valid`` low
for its length. It voids the accepted words named in section Ready and flush,
clears the class offsets, the round-robin pointers and the slot time, and keeps
the PLL control register. A loss of lock is asynchronous, so the cycle in which
``req_flush`` rises after it is not fixed. The timeout of 4,096 ``ref_clk`` cycles runs only
after a load of the control register. After a loss of lock at any other time
the reset lasts until lock has been stable again, so a loss of lock that never
recovers needs ``rst_n``.

The ingress cell bus has no reset. In ``func`` mode ``bus_out`` in cycle t equals
``bus_in`` in cycle t - 2, bit for bit, in every cycle, also during either reset.

Concurrent requests
-------------------

Where requests meet on one queue, register or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two cell requests of one class queue
     - A class queue belongs to one port, which accepts one word per slot, so
       the two are accepted in different slots. They are granted in the order
       of acceptance.
   * - An enqueue and a dequeue of one VOQ
     - Operations of a partition take effect in the order dequeue of port 2k,
       dequeue of port 2k+1, enqueue of port 2k, enqueue of port 2k+1 in each
       slot. The dequeue for a match of slot S chooses among the cells accepted
       up to slot S - 1 that are not yet granted. The cell accepted in slot S
       is not a candidate. The choice always reads the head deadlines left by
       all earlier operations.
   * - The deadline sweep and a dequeue of one VOQ
     - The sweep has no effect on any grant. The same class is chosen whether
       or not the sweep has visited the VOQ.
   * - PLL settings words from several ports in one cycle
     - The lowest port number wins. The others are discarded.
   * - A PLL settings word during a transfer
     - Only a word accepted in cycles t + 1 to t + 8 can meet a transfer,
       because ``req_ready`` is low from t + 9 until the transfer ends. It is
       discarded. Only whole words reach the PLL control pins.
   * - A class offset and a cell of the same class in one slot
     - Cannot occur on one port, which accepts one word per slot. Offsets are
       per port, so cells of other ports do not use it. For an offset accepted
       in slot s, every head deadline of that class loaded from slot s + 2 on
       uses the new offset, also for cells accepted before slot s. Head
       deadlines loaded in slot s + 1 or earlier keep the old one.
   * - ``rst_n`` soon after a settings word is accepted, or during its
       transfer, or a settings word accepted between the fall of ``rst_n`` and
       the rise of ``req_flush``
     - The transfer is abandoned and the control register returns to 85/16.
       The new setting is lost. For a word accepted in cycle t and ``rst_n``
       falling in cycles t + 1 to t + 8, ``req_flush`` rises at t + 9 or at the
       fourth edge after the fall, whichever comes first.
   * - ``rst_n`` falling in the last three cycles of a scheduling reset
     - A release already in the three reset stages still comes out, so
       ``req_flush`` can fall for one to three cycles with ``req_ready`` high,
       and words can be accepted. ``req_flush`` rises again at the fourth edge
       after the fall and voids them.
   * - A loss of lock during a settings transfer
     - The transfer goes on. The scheduling reset ends when lock is stable at
       the new setting, or at 85/16 after a timeout.
   * - A PLL settings word accepted in cycle t just before a loss of lock
     - The word is lost if ``req_flush`` rises in cycles t + 1 to t + 4,
       because that reset was already under way. If ``req_flush`` rises from
       t + 5 on, the word is already frozen. It is applied, and the reset ends
       once lock is stable at the new setting.
   * - A request in the cycles before ``req_flush`` rises
     - Accepted if ``req_ready`` is high, then voided by the rise of
       ``req_flush``
   * - A request in the first cycle after a reset
     - Accepted, because ``req_ready`` is high in cycle 0 of slot 0
   * - A grant and a request in one cycle at a buffer use equal to the limit
     - The grant frees an entry for the next cycle. ``req_ready`` rises in the
       next cycle if the port has accepted no word earlier in that slot.
   * - A cell request accepted in cycle 15 at a buffer use of limit(p) - 1
     - The use reaches the limit, so ``req_ready[p]`` is low in cycle 0 of the
       next slot. This holds for every limit from 1 to 256.
   * - A buffer limit word on one port and any word on the other port of the
       partition in the same slot (ECO 1)
     - Each port has its own limit. The limit word changes only the
       ``req_ready`` of its own port, and the other port's word has the
       outcome that it has alone, also when it is a buffer limit word.
   * - Buffer limit words in consecutive slots on one port (ECO 1)
     - Each sets the limit from cycle 3 of the slot after its own, so each
       governs for one slot from cycle 3, and the later one stays.
   * - A buffer limit below the port's buffer use (ECO 1)
     - Nothing is voided. ``req_ready`` stays low until grants bring the use
       below the new limit.
   * - A buffer limit word in the first cycle after a reset (ECO 1)
     - Accepted against the reset limit of 256, because ``req_ready`` is high
       in cycle 0 of slot 0. The new limit governs from cycle 3 of slot 1.
   * - A buffer limit word and a reset (ECO 1)
     - The scheduling reset sets the limit to 256, whatever limit words were
       accepted before ``req_flush`` rose.

Partition pin timing
--------------------

The pins of ``input_scheduler`` follow the block's cycle numbering.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Timing
   * - ``rst_n``
     - Low in cycle c puts the partition's flops into reset at the end of
       cycle c + 2. ``req_ready`` is low and ``req_flush`` high from cycle
       c + 3.
   * - ``slot_start``
     - High in cycle 15 of every slot and in the last cycle of the scheduling
       reset. The partition's registered copy is high in cycle 0.
   * - ``weight_output``
     - In cycle k, the output of the visit in cycle k + 3, which falls in the
       next slot for k of 13 or more.
   * - ``weight_value``
     - In cycle k + 2, the weights of that output from the length counters as
       they stand in cycle k + 1. The spine registers them at the end of cycle
       k + 2 and the matcher uses them in cycle k + 3.
   * - ``match_valid``, ``match_output``
     - In cycle v + 1 for a match decided at the visit in cycle v. The
       length counter falls at the end of cycle v + 2.
   * - ``pll_settings_valid``, ``pll_settings``
     - In cycle t + 2 for a settings word accepted in cycle t that passes the
       range check. When both ports accept one in the same cycle, the lower
       port's word is sent.
   * - ``req_valid``, ``req_data``
     - Captured by partition input flops at the end of the transfer cycle.
   * - ``req_ready``, ``req_flush``, ``grant_valid``, ``grant_data``
     - Driven by partition output flops.
