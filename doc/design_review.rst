pigfish-arb design review
=========================

The plan of pigfish-arb was reviewed against the requirements before design
work. The findings DR-1 to DR-9 below were confirmed and fixed. A second review
of the plan added the cases R2-1 to R2-5, which were fixed in the same way.
Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A queue engine running one operation at a time needs at least
       2 x 6 + 2 x 4 = 20 cycles for the two enqueues and two dequeues of a
       saturated partition, against 16 in a slot. Enqueues fall behind, the
       buffers fill, and with both ports matched at visits 14 and 15 the
       visit-15 grant leaves at cycle 29 to 32.
     - high
     - Pipelined queue engine issuing one operation per cycle in fixed cycles
       of the slot, with a fixed reservation table on the five memory ports.
       Latency recomputed for the worst case.
     - ``+test=workload`` (``grants_per_slot`` 16). ``+test=latency`` (both
       ports of one partition matched at visits 14 and 15 with enqueues of both
       ports in flight). Grant latency assertion in every run.
   * - DR-2
     - A port matched at visit 15 of slot s and at visit 0 of slot s + 1 gets
       grants in cycles 22 and 23, both inside slot s + 1, so a grant's cycle
       does not tell its slot.
     - medium
     - Every grant of the matching of slot s leaves in cycle 12 of slot s + 1,
       28 cycles after the boundary of slot s.
     - ``+test=latency`` (visit 15 followed by visit 0). Assertion that a
       port's ``grant_valid`` is high only in cycle 12, at most once per slot.
   * - DR-3
     - A dequeue reads its VOQ's deadline word on the edge on which an enqueue
       into another, empty class of the VOQ sets the valid bit and writes the
       deadline. The choice takes a stale deadline (700) as live and grants the
       later head (950 before 900).
     - medium
     - The choice reads a VOQ's deadline word only after every earlier
       operation on that VOQ has written its deadline and validity bit.
     - ``+test=interlock`` (enqueues into an empty class of the dequeued VOQ
       at every offset the schedule allows, with a stale earlier field),
       checked against the reference model.
   * - DR-4
     - The scheduling reset cleared the core toggle of the settings handshake
       while the reference side kept its copy. After an odd number of
       transfers the reference side saw a new transfer and loaded whatever the
       transfer register held (default, zero or unknown).
     - high
     - Both sides of the handshake, the control register and the reset
       controller are reset by ``rst_n`` alone, with asynchronous assertion.
       The scheduling reset resets only the scheduling logic.
     - ``+test=settings`` (settings written once and twice, each followed by
       a relock). Four-state simulation of power-up with ``clk_out`` held low
       until lock.
   * - DR-5
     - A setting with M = 0 never locks and held the block in reset with no
       in-band way out. N = 86, M = 16 runs at 839.8 MHz, above the signed-off
       clock. Any change moved the clock before lock fell, while grants still
       ran.
     - high
     - Only accepted settings reach the PLL (M at least 1, N at least 2M, 16N
       at most 85M). The scheduling reset is asserted before the control pins
       change and released after lock has been high for 64 ``ref_clk``
       cycles. Return to 85/16 after 4,096 ``ref_clk`` cycles without lock.
     - ``+test=settings`` with a PLL model whose lock-fall delay is set per
       case and which never locks for M = 0. Cases M = 0, a ratio above 85/16,
       a small step and a late lock fall. No grant between acceptance and
       release, recovery without ``rst_n``.
   * - DR-6
     - A newer setting replaced the transfer register while the reference
       side sampled it, so the control register could take N from one setting
       and M from another (85/15 gives 885 MHz).
     - high
     - The transfer register is frozen from its load to the end of the
       transfer. Settings words accepted during a transfer are discarded, and
       of several in one cycle the lowest port wins.
     - ``+test=settings_race`` (two settings words from different ports 1 to
       20 cycles apart, swept against the ``ref_clk`` phase, only whole
       settings at the control pins). Clock-domain crossing check of
       sign-off.
   * - DR-7
     - The spine took the reset at the synchroniser and the partitions one or
       more registers later, so a partition accepted a settings word that the
       spine, already in reset, lost. A flop behind a closed clock gate kept a
       stale valid bit through a synchronous reset and was unknown after
       power-up.
     - medium
     - The scheduling reset reaches every flop through the same number of
       stages, and ``req_ready`` comes from it. Clock gates are forced open in
       reset. The reset lasts at least four cycles of a running clock.
     - Four-state simulation from all-unknown with clock gates closed.
       ``+test=reset_sched`` and ``+test=reset_rst_n`` (reset in mid-traffic
       with a configuration word offered in every cycle around assertion).
       Assertion that every validity bit is clear after release.
   * - DR-8
     - Class offsets 0 and 9,000, both legal 14-bit values, make the signed
       14-bit difference of two heads read backwards, so the later deadline is
       granted first. A queue starved for more than 2^13 slots is also passed
       over.
     - medium
     - Offsets below 4,096, larger ones discarded. A sweep in the register
       files' idle cycles moves every head deadline more than 4,096 slots
       behind the slot time up to the slot time minus 4,096.
     - ``+test=deadline`` (offsets 4,096 apart and a queue starved for 9,000
       slots, across the 14-bit wrap), checked against the reference model.
   * - DR-9
     - On a 50 um bump grid two bumps cannot both lie over the 30 x 24 um PLL,
       whose diagonal is 38 um. The second bump falls over the matcher, and
       the core loses the bumps nearest it with little of the top's 1.6% left.
     - medium
     - Bump grid aligned so that the PLL centre lies midway between two sites
       of one row, 10 um outside its edges. These are the ``VDD_PLL`` bumps,
       with M8 and M9 straps over the PLL. Matcher one bump row north. Each
       bump fed over its pad in the IR analysis.
     - IR analysis of the routed top with the PLL at 3 mW and workload
       activity (core drop at the matcher and ``VDD_PLL`` drop, each against
       1.6%). Floorplan check of the bump sites.
   * - R2-1
     - The port budgets of 600 ps and 540 ps refer to the core clock, which
       ``u_pll`` generates inside the block. The block had no clock output, so
       the chip could neither clock its interface registers from that tree nor
       time the paths to the ports.
     - high
     - Output ``core_clk_out`` on the south edge, taken from the core clock
       tree. Port budgets specified against it.
     - Sign-off timing of the port budgets. Flat timing across both levels.
       Floorplan check of the pin sides.
   * - R2-2
     - Arrival slots are stored in 14 bits. A cell that waits 9,000 slots
       behind a starved head becomes head with an arrival that reads 7,384
       slots in the future (offset 0), so the oldest cell of the VOQ is passed
       over. The sweep moved only stored head deadlines, not the arrival slots
       of queued cells.
     - medium
     - Aged flag per buffer entry, set by a read-only sweep of the descriptors
       and cleared on allocation. A cell aged 4,096 slots or more is given the
       head deadline T - 4096 when it becomes head.
     - ``+test=deadline`` (cells that become head after more than 2^13 and
       more than 2^14 slots). ``+test=random``.
   * - R2-3
     - The choice compared heads pairwise by their signed 14-bit difference,
       which is exact only while all heads lie within 2^13 slots of each other.
       Between passes of the sweep a head can fall to T - 4100 while a fresh
       head with offset 4,095 stands at T + 4095. Their difference of 8,195
       reads negative, and the fresh head is granted first.
     - medium
     - Each head is compared with the slot time, on the key
       max(sdiff(d, T), -4096), the lower class winning a tie.
     - ``+test=deadline`` (an overdue head not yet swept against a fresh head
       with offset 4,095).
   * - R2-4
     - The sweep read a VOQ's deadline word and wrote it back after a dequeue
       had loaded a new head into the same class, so the new head took the
       swept value T - 4096 and ranked as overdue. The plan ordered operations
       at the queue-state word and at the class choice, but not overlapping
       read-modify-writes of deadline words and descriptors.
     - medium
     - Operations on one VOQ take effect exactly in issue order, with
       forwarding or stalls inside the queue engine. The sweep never works on
       a VOQ with an operation in flight, and its write is cancelled when one
       starts.
     - ``+test=interlock`` and ``+test=random``, checked against the
       sequential reference model. ``+test=deadline`` with the sweep active.
   * - R2-5
     - A settings change or a loss of lock resets the scheduling logic and
       discards every queued cell, but the line card got no sign of it. A low
       ``req_ready`` looked like a full buffer or a used slot, so the line card
       kept the handles of discarded cells waiting for grants that never came.
     - high
     - Output ``req_flush`` per port, high exactly while the scheduling logic
       is in reset. Its rise voids every accepted request not yet granted.
     - ``+test=reset_sched``, ``+test=reset_rst_n`` and ``+test=settings``
       (every handle accepted before the rise of ``req_flush`` is granted
       before it or voided, none is granted after it).

Points recomputed and found to hold:

- the widths of the request, grant and memory words
- the 830.078 MHz setting
- the weight lookahead against the rotation
- the round-robin tie rule
- the memory port occupancy at saturation
- the partition area at 53% utilization in 110 x 84 um
- the 290 x 364 um die outline
- the pin pitches on every edge
- the room for the bus past the PLL
- the port budgets
- the matcher loop at about 450 ps
- the SRAM read to the next SRAM address at about 0.46 ns
- the hold buffers at the SRAMs

Test-mode entry and exit were not examined in that round.
