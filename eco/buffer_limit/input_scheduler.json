{
  "top": "input_scheduler",
  "files": [
    "build/eco1/src/rtl/common/cell_clock_gate.sv",
    "build/eco1/src/rtl/common/sched_deadline_regfile.sv",
    "build/eco1/src/rtl/common/sched_descriptor_ram.sv",
    "build/eco1/src/rtl/common/sched_queue_state_ram.sv",
    "build/eco1/src/rtl/partition/input_scheduler.sv",
    "build/eco1/src/rtl/partition/sched_age_sweep.sv",
    "build/eco1/src/rtl/partition/sched_buffer_manager.sv",
    "build/eco1/src/rtl/partition/sched_class_offsets.sv",
    "build/eco1/src/rtl/partition/sched_deadline_selector.sv",
    "build/eco1/src/rtl/partition/sched_deadline_sweep.sv",
    "build/eco1/src/rtl/partition/sched_grant_output.sv",
    "build/eco1/src/rtl/partition/sched_queue_engine.sv",
    "build/eco1/src/rtl/partition/sched_request_intake.sv",
    "build/eco1/src/rtl/partition/sched_reset_stages.sv",
    "build/eco1/src/rtl/partition/sched_settings_forward.sv",
    "build/eco1/src/rtl/partition/sched_slot_timer.sv",
    "build/eco1/src/rtl/partition/sched_voq_length.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.205,
      "target_ns": 1.205
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pigfish_arb_tb",
    "files": [
      "build/eco1/src/rtl/common/cell_clock_buffer.sv",
      "build/eco1/src/rtl/common/cell_clock_mux.sv",
      "build/eco1/src/rtl/common/cell_sync.sv",
      "build/eco1/src/rtl/spine/spine_bus_station.sv",
      "build/eco1/src/rtl/spine/spine_match_distributor.sv",
      "build/eco1/src/rtl/spine/spine_matcher.sv",
      "build/eco1/src/rtl/spine/spine_pll_control.sv",
      "build/eco1/src/rtl/spine/spine_pll_reference.sv",
      "build/eco1/src/rtl/spine/spine_reset_control.sv",
      "build/eco1/src/rtl/spine/spine_settings_select.sv",
      "build/eco1/src/rtl/spine/spine_settings_transfer.sv",
      "build/eco1/src/rtl/spine/spine_slot_timer.sv",
      "build/eco1/src/rtl/spine/spine_weight_collector.sv",
      "build/eco1/src/rtl/pigfish_arb.sv",
      "models/quadrant_pll_pkg.sv",
      "build/eco1/src/model/pigfish_model_pkg.sv",
      "build/eco1/src/tb/pigfish_arb_tb.sv"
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
      "+test=offsets +limit"
    ],
    "instance": "dut.u_sched_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/pigfish_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/input_scheduler.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Distributed Cell Scheduling Algorithms for Virtual-Output-Queued Switches"
    ]
  }
}
