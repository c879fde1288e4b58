G1: the 112G grade laid out with the released settings
======================================================

The first layout of the 112G grade took the design of release 1.2 through the released stages of both levels
with only the core period changed to 1.1377 ns, to read the worst paths by class before any change. Both
levels were routed, and each mode's slack by interface was read on the final database (``make 112g-modes``,
both corners loaded, the flow's extraction).

.. list-table:: Partition, ``func``, worst slack by class (ps)
   :header-rows: 1

   * - Class
     - Setup
     - Hold
   * - scan inputs
     - -23.6
     - -4.3
   * - scan outputs
     - +16.1
     - +13.3
   * - request inputs
     - -7.6
     - +10.7
   * - port outputs
     - +84.3
     - +30.7
   * - spine inputs
     - +243.5
     - +18.4
   * - spine outputs
     - +166.3
     - +34.2
   * - internal
     - -10.0
     - +8.1

The flow's own report was far worse (setup -66.6 ps, TNS -14.2 ns) because the layout flow times
``scan_en`` as an input with the scan pins' 840 ps budget. At 1.1377 ns its buffer tree to 2,286 scan flops
no longer fits the 262 ps left, every scan flop became a failing end, and setup repair spent itself on them
(``u_engine.u_selector.key[64]`` at -66.6 ps through ``scan_en``). Sign-off holds ``scan_en`` constant in
every mode, as the top's flow already assumes.

The scan input paths are a single scan flop behind its pin, but six hold buffers stood in front of it:

.. code-block:: text

   840.0 1060.7 v input external delay
   42.1 1106.4 v hold2323/Y (BUFx4_ASAP7_75t_R)
   ...
   30.2 1300.1 v hold3001/Y (BUFx2_ASAP7_75t_R)
        1300.2   data arrival time
        1276.4   data required time
        -23.7   slack (VIOLATED)

They serve the partition's hold budget of 50 ps outside every pin, which covers the skew between the spine's
registers and a partition's. A scan pin is driven from a top-level scan port, whose budget counts from the
top's mean arrival, and flat timing of run E1 put the partitions' mean arrivals at most 4.0 ps after the
top's at FF, with the scan wires adding 5 to 10 ps more. The 50 ps thus cost about 40 ps of delay at FF,
which the hold buffers stretch to over 100 ps at SS.

The internal miss (``key_valid`` to ``choice`` in the deadline selector) and the request miss were left to
the repair once it was no longer drawn to ``scan_en``. The top met the period with the released settings:
``func`` setup +58.7 ps (scan outputs) and hold +12.1 ps, the matcher loop and every register path over
+800 ps.

Static IR drop was not run on the trial. Scaled from the released top (VDD 1.29%, VSS 1.44% of the 1.6%
share, run R4) by the clock ratio of 1.0588, since the drop follows the switching current, the grade's top
would drop about 1.36% on VDD and 1.52% on VSS, inside the share but with VSS close to it; the partition's
0.12% and 0.17% would scale to 0.13% and 0.18% of 0.4%. Run G4 measured 1.34% and 1.50% at the top and
0.16% and 0.18% in the partition.

Changes for the next run (G2), both in the grade's partition constraints: the scan pins have 20 ps outside on
the hold side in every mode, re-derived from the top's flat timing and held there by the flat timing check;
and the layout flow gives ``scan_en`` eight cycles for setup and no hold check, as at the top.
