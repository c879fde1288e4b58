source flow/common/open.tcl

# the tree runs on M5, whose resistance is far below the platform's average for clock wires
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the router's own options, such as a bound on skew that keeps port registers near the mean, come from CTS_ARGS
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_ARGS)

# the PLL lock's clock only starts the bound on its wire to the synchroniser and has no register to balance,
# so the buffers that the tree builder put on that wire are taken out
if {[llength [get_clocks -quiet pll_lock]]} {
  set lock_term [[[ord::get_db_block] findInst u_pll] findITerm lock]
  while 1 {
    set buffers {}
    foreach iterm [[$lock_term getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
      }
    }
    if {![llength $buffers]} break
    remove_buffers [get_cells $buffers]
  }
}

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
