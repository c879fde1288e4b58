R10: ECO 1's frozen check tried again
=====================================

``signoff run signoff/pigfish_arb_eco1.toml --only frozen`` with version 1.6d of the sign-off command, in a
clean checkout of commit 036fef7 on the build folder of run R9, whose layouts of ECO 1 are those of release
1.2.1 byte for byte. The row ``pigfish_arb_eco1:frozen`` of ``signoff/pending`` has a reason that starts with
'tool:', so it is tried again when work resumes.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 3 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF PARTIAL pigfish_arb_eco1 (not signed off): 0 passed; open: frozen; not run: lock, design, ...

The command still refuses a start layout equal to the final one, so the row stays open, and the own check
``top-as-released`` of ``make eco1-signoff`` (the top's DEF, netlist and parasitics byte for byte as
released) still stands in. Nothing else was run.
