R11: the PLL control path of revision B0 and the compact derivative
===================================================================

Two faults of the PLL control path and one bound that applied to nothing, in revision B0 and in the compact
derivative, which is built from B0's sources. The fixes are patches in ``eco/pll_control`` that make applies
to B0's copy of the sources after ECO 1's, so the released sources keep their checksums. Both designs were
laid out again in full by the flow and signed off at both levels (release 1.6).

Faults and fixes
----------------

Settings order. The core side raised the request toggle at the edge that froze the settings word, the end of
cycle t + 3 for a word accepted in cycle t. The scheduling reset reaches the last scheduling flop five edges
later, at the end of t + 8, while the reference side loads the control register two to three ``ref_clk``
cycles (12.8 to 19.2 ns) after the toggle. Five core cycles outlast 12.8 ns at every setting below
390.6 MHz, so there the pins, and the PLL model's clock, could change inside cycle t + 8 while grants still
left. The toggle now waits five core cycles after the freeze, with the transfer busy from the freeze, so it
rises at the edge at which the reset reaches the last scheduling flop.

Reset of the control register. ``rst_n`` reset the control register asynchronously, so at a setting other
than 85/16 its pins changed at the instant ``rst_n`` fell, inside the PLL's 100 ps setup and 40 ps hold window
for about 2% of resets at random (140 of 6,400 ps). The register now has no asynchronous reset. It returns
to 85/16 on a ``ref_clk`` edge from a two-flop synchroniser of the reference domain's reset, the third or
fourth edge after the fall, and its path to the pins is timed like the load (setup +5,992 ps at SS, hold
+26.6 ps at FF at ``u_pll/ctrl[11]`` on B0's top).

Lock wire. The released constraints bound the wire from ``u_pll/lock`` with ``set_max_delay -from`` the pin,
to which the PLL's view gives no arc. The sign-off command's timer takes the pin as no start point ("'u_pll/lock'
is not a valid start point") and the top's placement check was told to expect the warning and the
unconstrained synchroniser input. Three forms were tried on B0's routed top:

.. list-table::
   :header-rows: 1

   * - Form
     - Router's placement check
     - Sign-off command, ``--only sdc,constrained,exceptions,slack,clocks,crossings``
   * - released: ``set_max_delay -from`` the pin
     - fails without the two expected entries: STA-3441 and STA-1554 on ``u_pll/lock`` and the
       unconstrained endpoint ``u_lock_sync.meta/D``
     - no start point, the wire is timed in no mode
   * - ``set_input_delay 0 -clock ref_clk`` on the pin, then the bound
     - passes; lock wire slack +1,179.4 ps
     - ``sdc`` fails in every mode: "set_input_delay on an inner pin replaces the paths that reach it"
   * - a clock of its own on the pin (``pll_lock``, one core period), then the bound
     - passes
     - passes once the exceptions have a comment each and the configuration has a ``[[timing.clock]]``
       entry for ``pll_lock``; slack of the wire +1,179.3 ps at SS in every mode (+1,179.5 ps on the final
       layout)

The third form is kept. The tree builder put a ``BUFx12f`` root buffer on the lock wire, because the wire is
now a clock net with no register behind it; the tree stage takes it out, so the synchroniser's input hangs on
the PLL pin as before.

Tests before and after
----------------------

``tests/pll_control/run.sh`` runs the two new bench runs alone in the simulator on B0's patched sources, and
with ``--self-test`` on a copy of the two spine files with the RTL patch taken back:

.. code-block:: text

   without the fix
   ERROR 6058.856 ns cycle 2706: slot 6 k 10: PLL control pins changed to fbe 1.654 ns into the cycle
         with req_flush 0000, 8 cycles after a settings word
   BENCH FAIL: 40 errors in settings_order
   ERROR: quadrant_pll_model.sv:77: ctrl changed to 855 0.020 ns before a ref_clk rising edge, inside the
          0.100 ns setup window
   BENCH FAIL: 9 errors in rst_n_phase
   with the fix
   pll-control: settings_order, simulator exit 0, 0 error lines
   pll-control: rst_n_phase, simulator exit 0, 0 error lines

Without the fix and with the bench's error limit lifted, 48 of the 160 settings words changed the pins before
``req_flush`` rose and 12 cycles in t to t + 8 came short, for seeds 1 to 4 alike. With the fix, the pins
return to 85/16 12.82 to 19.18 ns after ``rst_n`` falls, and ``req_flush`` has risen 3.9 to 4.9 ns after the
fall, in all eight falls of ``rst_n_phase``. Every other bench run passes in both simulators, and the
four-state power-up passes with the register's synchronous reset.

Layouts and sign-off
--------------------

``make b0-signoff B0_SIGNOFF_ARGS=--record`` and ``make compact-signoff COMPACT_SIGNOFF_ARGS=--record`` side by
side in a clean checkout of commit 85ce6ea with an empty build folder (74 min), then ``make release`` on the
four configurations of B0 and the derivative. The first attempt, at commit 5cee962, stopped in the top's
mutant check: the command keeps a black box's localparams in its stubs and could not read the PLL model's
time literals (``100ps``), which commit 85ce6ea writes as plain numbers.

Both partitions came out byte for byte as in run R9 (SHA-256 of the compact partition's DEF c12ebc4c..., as
recorded there), with the same figures. The tops changed with the spine's RTL and the new clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - B0, run B3
     - B0, run R11
     - compact, run C2
     - compact, run R11
   * - setup at SS
     - +49.0 ps
     - +70.6 ps
     - +59.4 ps
     - +54.4 ps
   * - hold at FF
     - +20.5 ps
     - +20.3 ps
     - +18.7 ps
     - +22.6 ps
   * - clock skew
     - 28.7 ps
     - 21.1 ps
     - 23.4 ps
     - 26.1 ps
   * - synthesized cells of the top
     - 4,398
     - 4,434
     - 4,400
     - 4,445
   * - flat setup, hold
     - +44.4, +9.8 ps
     - +44.4, +10.4 ps
     - +51.8, +8.6 ps
     - +44.6, +8.6 ps
   * - power at TT
     - 266.5 mW
     - 266.3 mW
     - 266.4 mW
     - 266.2 mW

.. code-block:: text

   SIGNOFF PASS input_scheduler_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pigfish_arb_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS input_scheduler_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pigfish_arb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: b0: failed: none
   own checks: compact: failed: routability

The record check was not applicable in these runs, because they wrote the figures (``runs/signoff.csv``);
``make release`` compared them (40 min, the four side by side):

.. code-block:: text

   input_scheduler_b0: SIGNOFF PASS input_scheduler_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pigfish_arb_b0: SIGNOFF PASS pigfish_arb_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   input_scheduler_compact: SIGNOFF PASS input_scheduler_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   pigfish_arb_compact: SIGNOFF PASS pigfish_arb_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The derivative's own routability check fails on its partition's first routes as in runs C1, C2 and R9 (row
``compact_routability``); its partition is release 1.5's. Every other own check passed at both designs.

Not checked: the bench runs of releases 1.0 to 1.5, which keep their sources; they carry all three faults
(release notes, section Release 1.6).
