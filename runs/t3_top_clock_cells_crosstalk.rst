T3: kit cells for the clock mux, no crosstalk buffers
=====================================================

The clock mux and the buffer of ``core_clk_out`` were written as plain assignments, and synthesis mapped
them to one SLVT OA222 that read ``scan_clk``, ``test_mode`` and the PLL clock together. With the test clock
no clock in the functional mode, the timer saw a clock gating check from ``scan_clk`` at that cell, and the
constraints held ``scan_clk`` at 0 by case analysis only to hide it.

The wrappers now instantiate kit cells, kept by a ``dont_touch`` attribute in synthesis and by
``set_dont_touch`` in the layout: an ``INVx2`` on the select and an ``AO22x2`` whose two AND terms each pass one
clock, and a ``BUFx12f`` for ``core_clk_out``. A constant select blocks the other clock at its AND term, so no
gating check appears, and the case analysis on ``scan_clk`` is gone from the constraints. The top-level
testbench passed with the kit cells (``--only design,bench``: 14 of 14 and 15 of 15 items, 16 grants per
slot). The four-state check names its own cell models and fails on the new cells until it also reads the
kit's ``AO`` and ``INVBUF`` models; with those two files added to its list it passed in a copy.

The global-route repair of T2 reported these lines:

::

  [INFO RSZ-9972] Found 4053 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 6835 buffers in 6661 nets.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 5722.

They are the router's cures of nets that switching neighbours could disturb, laid over the partitions. No
limit of the top asks for them. A hook in ``tools/`` now turns these cures off for every session of the top.
Global route of T2's clock-tree database, with and without the hook:

.. list-table::
   :header-rows: 1

   * - Global route of T2's tree
     - Buffers of repair_design
     - Cells
     - SLVT
     - WNS / hold (ps)
   * - cures on
     - 6,835
     - 19,518
     - 8.4%
     - +23.2 / +11.4
   * - cures off
     - 7
     - 15,033
     - 0.0%
     - +26.4 / +12.0

Both runs still added about 4,000 hold buffers at global route, which T4 traces to the clock tree.
