B1: revision B0's constraints on revision A's layouts
=====================================================

Before revision B0 was laid out, the own flat timing check was run on the routed levels of release 1.1 (as
rebuilt byte for byte by run R6) with B0's constraints, ``constraints/input_scheduler_b0.sdc`` and
``constraints/pigfish_arb_b0.sdc`` as first written: the released ones, with ``shift`` holding only
``test_mode`` by case analysis and giving ``scan_en`` the shift budgets (3 ns outside at the top's port,
3.4 ns at a partition's), and the top's layout flow still giving ``scan_en`` eight core cycles and no hold
check. The check counts, in each ``shift`` run, the scan-flop select pins and clock-gate test inputs that a
timed path from ``scan_en`` reaches, with their worst setup and hold slack, and with ``--scan-en-timed`` it
fails where ``shift`` leaves one of them untimed.

.. code-block:: text

   tests/flat_timing/run.sh --scan-en-timed --runs "shift_slow shift_fast" (R6's layouts, B0's constraints)

   shift_slow   setup WNS   1028.8 TNS        0.0   hold WNS     11.1 TNS        0.0   (ps)
                scan_en to 19554 scan-flop select pins: 19554 timed, worst setup 6103.7 ps at
                  u_sched_0/u_length.length[139]$_DFFE_PP_/SE, worst hold 14.7 ps at u_bus_station_south.bus_out[261]$_DFF_P_/SE
                scan_en to 192 clock-gate test inputs: 192 timed, worst setup 6117.2 ps, worst hold 332.1 ps
                scan_en   input   8   3400  3543.0  -143.0   -50  182.8  232.8   6103.7  268.6  u_sched_0/scan_en  OVER
   shift_fast   setup WNS   1121.1 TNS        0.0   hold WNS      3.6 TNS        0.0   (ps)
                scan_en to 19554 scan-flop select pins: 19554 timed, worst hold 3.6 ps at u_bus_station_south.bus_out[261]$_DFF_P_/SE
                scan_en to 192 clock-gate test inputs: 192 timed, worst hold 183.5 ps
   misses (1):
     shift_slow: 6 scan_en pins use more than 3400 ps outside, up to 3543.0 at u_sched_0/scan_en
   FLAT TIMING FAIL

   the same check with the released constraints (scan_en held at 1 in shift), shift_slow:
   misses (2):
     shift_slow: scan_en reaches 19554 of 19554 scan-flop select pins without a timed path
     shift_slow: scan_en reaches 192 of 192 clock-gate test inputs without a timed path
   FLAT TIMING FAIL

What it showed
--------------

- With ``scan_en`` free, every one of the 19,554 select pins and 192 clock-gate test inputs of the block is
  reached by a timed path, at both corners. Setup has more than 6 ns to spare at 100 MHz; hold is the
  narrow side, 3.6 ps at FF at the south bus station's select pins, whose ``scan_en`` comes from the top's
  port through only a short stretch of its tree.
- The partition pins overran their shift budget. The top's tree from the ``scan_en`` port to the partition
  pins took up to 543 ps at SS, where the partition's 3.4 ns budget leaves 400 ps for the top. Revision A's
  top flow times ``scan_en`` with eight core cycles and repairs only its slew and load, so nothing in the
  flow bounds that delay.
- On the released constraints the check fails as it must: ``shift`` reaches none of the select pins or
  clock-gate test inputs. This is the gap of releases 1.0 to 1.3, listed in ``signoff/pending``.

Fix for B0's layout (run B2)
----------------------------

B0's top constraints time ``scan_en`` in the layout flow as the scan pins are: 600 ps outside against the
core clock, with a hold check and no exception. Its tree then has about 240 ps to reach each partition pin
(1,205 - 36 - 600 ps less the partition's own ``scan_en`` paths, which its flow holds to the 840 ps budget),
and the flow repairs the hold of the spine's select pins. The partition's constraints for the flow are
unchanged: its flow already times ``scan_en`` as an input with 840 ps outside and 50 ps of hold.
