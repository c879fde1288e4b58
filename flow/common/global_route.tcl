source flow/common/open.tcl

# the placer already spread for routability; the adjustment keeps room for the detailed router's detours
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS)/[file tail $::env(OUT)].congestion.rpt -verbose

# repair on routed wires, then route what repair touched
estimate_parasitics -global_routing
read_constraints
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS)/[file tail $::env(OUT)].congestion_after_repair.rpt

estimate_parasitics -global_routing
report_stage
write_stage
