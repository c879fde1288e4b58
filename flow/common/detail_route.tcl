source flow/common/open.tcl

# fill the rows before routing, so the router sees the final cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

global_route -congestion_report_file $::env(REPORTS)/[file tail $::env(OUT)].congestion.rpt
estimate_parasitics -global_routing
read_constraints
set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc $::env(REPORTS)/[file tail $::env(OUT)].drc.rpt -verbose 1

# repair on extracted wires; a hook may give the router's own command for it
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
  source $::env(ROUTED_REPAIR_HOOK)
}

# no violation may stay from the router
set report [open $::env(REPORTS)/[file tail $::env(OUT)].drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} {
  error "$violations routing violations, see $::env(REPORTS)/[file tail $::env(OUT)].drc.rpt"
}
write_stage
