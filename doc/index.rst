pigfish-arb
===========

pigfish_arb is the virtual-output-queue cell scheduler of one switching plane of
the fabric-element chip, scheduling 16 line-card ports of 106.25 Gb/s in ASAP7 at
830.078 MHz. The `specification <specification.rst>`_ describes the design, its
units, clocking, resets, memories, deadline rules, floorplan, power and budgets.
The `interface <interface.rst>`_ gives every port of ``pigfish_arb`` and
``input_scheduler``, the request and grant words and the order of events at the
ports. The `integration notes <integration.rst>`_ give the clocks, resets, port
budgets, pin map, bumps and PLL supply, layers, scan chains and hand-off views
that chip integration needs, and the `design review <design_review.rst>`_ lists
the findings on the plan with their fixes and the tests that cover them. The
`release notes <releases.rst>`_ give each release's changes, commit, runs,
verdicts, targets and open items.
