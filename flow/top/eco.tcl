source flow/common/open.tcl
set block [ord::get_db_block]

# extracted parasitics; the mode's constraints pick the register at the mean arrival, so they come between two
# reads of the wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).routed.spef
read_spef $::env(OUT).routed.spef
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
read_constraints
read_spef $::env(OUT).routed.spef

# slew and load past their limits count as misses too; extracted wires can break them where estimates did not
proc limit_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  regexp -all {VIOLATED} $text
}
set before [list [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
puts [format "%s mode: setup %.1f ps at the slow corner, hold %.1f ps slow and %.1f ps fast, %d pins over limits" \
  $::env(ECO_MODE) {*}$before [limit_misses]]
lassign $before setup hold_slow hold_fast
if {$setup >= $::env(ECO_SETUP_MARGIN) && min($hold_slow, $hold_fast) >= $::env(ECO_HOLD_MARGIN) && ![limit_misses]} {
  puts "no round: every slack meets its margin and every pin its limits"
  write_stage
} else {
  # the round: remember each cell's master and place and each net's pins, so that only new and changed
  # cells move and only nets whose pins changed lose their wires
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  proc net_pins {net} {
    lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[hold_repair_options]

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  set added [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {dict exists $cells [$inst getName]}] 1]]
  puts "eco: $added cells added, $changed nets rewired"
  global_route -end_incremental

  set layers [split $::env(SIGNAL_LAYERS) -]
  detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $::env(REPORTS)/[file tail $::env(OUT)].drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  set report [open $::env(REPORTS)/[file tail $::env(OUT)].drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  if {$violations} {
    error "$violations routing violations after the round, see $::env(REPORTS)/[file tail $::env(OUT)].drc.rpt"
  }

  # the database before extraction, which drops the router's patches
  write_stage
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_spef $::env(OUT).spef
  puts [format "eco: setup %.1f ps at the slow corner, hold %.1f ps slow and %.1f ps fast, %d pins over limits" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] [limit_misses]]
  report_stage
}
