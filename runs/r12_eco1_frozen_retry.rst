R12: ECO 1's frozen check tried again
=====================================

``signoff run signoff/pigfish_arb_eco1.toml --only frozen`` with version 1.6d of the sign-off command, on
revision A and ECO 1 rebuilt in the working tree of commit 85ce6ea. Revision A's final DEFs came out byte for
byte as released (SHA-256 c9c7a191... and 3aca0010..., as in run R8), so the tree stage's new step for the
PLL lock clock of revision B0 leaves revision A alone. The row ``pigfish_arb_eco1:frozen`` of
``signoff/pending`` has a reason that starts with 'tool:', so it is tried again when work resumes.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 3 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF PARTIAL pigfish_arb_eco1 (not signed off): 0 passed; open: frozen; not run: lock, design, ...

The command still refuses a start layout equal to the final one, so the row stays open, and the own check
``top-as-released`` of ``make eco1-signoff`` still stands in. Nothing else was run on ECO 1.
