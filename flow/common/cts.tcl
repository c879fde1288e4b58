source flow/common/open.tcl

# the tree runs on M5, whose resistance is far below the platform's average for clock wires
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the router's own options, such as a bound on skew that keeps port registers near the mean, come from CTS_ARGS
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_ARGS)

# port budgets now count from the tree's mean arrival
estimate_parasitics -placement
set ::env(CLOCK_TREE_BUILT) 1
read_constraints

# a level may adjust its tree before repair
if {[info exists ::env(POST_TREE_SCRIPT)] && $::env(POST_TREE_SCRIPT) ne ""} {
  source $::env(POST_TREE_SCRIPT)
}

# setup first, then hold at both corners with a margin for the top's flat timing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORTS)/[file tail $::env(OUT)].skew.txt
report_stage
write_stage
