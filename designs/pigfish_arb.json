{
  "top": "pigfish_arb",
  "files": [
    "rtl/common/cell_clock_gate.sv",
    "rtl/common/sched_deadline_regfile.sv",
    "rtl/common/sched_descriptor_ram.sv",
    "rtl/common/sched_queue_state_ram.sv",
    "rtl/partition/input_scheduler.sv",
    "rtl/partition/sched_age_sweep.sv",
    "rtl/partition/sched_buffer_manager.sv",
    "rtl/partition/sched_class_offsets.sv",
    "rtl/partition/sched_deadline_selector.sv",
    "rtl/partition/sched_deadline_sweep.sv",
    "rtl/partition/sched_grant_output.sv",
    "rtl/partition/sched_queue_engine.sv",
    "rtl/partition/sched_request_intake.sv",
    "rtl/partition/sched_reset_stages.sv",
    "rtl/partition/sched_settings_forward.sv",
    "rtl/partition/sched_slot_timer.sv",
    "rtl/partition/sched_voq_length.sv",
    "rtl/common/cell_clock_buffer.sv",
    "rtl/common/cell_clock_mux.sv",
    "rtl/common/cell_sync.sv",
    "rtl/spine/spine_bus_station.sv",
    "rtl/spine/spine_match_distributor.sv",
    "rtl/spine/spine_matcher.sv",
    "rtl/spine/spine_pll_control.sv",
    "rtl/spine/spine_pll_reference.sv",
    "rtl/spine/spine_reset_control.sv",
    "rtl/spine/spine_settings_select.sv",
    "rtl/spine/spine_settings_transfer.sv",
    "rtl/spine/spine_slot_timer.sv",
    "rtl/spine/spine_weight_collector.sv",
    "rtl/pigfish_arb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pigfish_arb_tb",
    "files": [
      "models/quadrant_pll_pkg.sv",
      "model/pigfish_model_pkg.sv",
      "tb/pigfish_arb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lockdrop",
      "+test=rst_n",
      "+test=settings",
      "+test=crossing",
      "+test=latency",
      "+test=interlock",
      "+test=deadline",
      "+test=testmode",
      "+test=offsets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pigfish_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "quadrant_pll",
    "input_scheduler"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pigfish_arb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_slot",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Distributed Cell Scheduling Algorithms for Virtual-Output-Queued Switches"
    ]
  }
}
