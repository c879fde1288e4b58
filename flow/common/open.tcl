# libraries: slow corner for setup, fast for hold, each with its own macro views
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty -corner fast $lib
}

# design
if {[string match *.odb $::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(IN_DB)
  link_design $::env(DESIGN)
}

# settings of the router's own that a level asks for, kept in the database
if {[info exists ::env(SESSION_HOOK)] && $::env(SESSION_HOOK) ne ""} {
  source $::env(SESSION_HOOK)
}

# constraints; behind the tree the port budgets count from the registers' mean clock arrival, which is only
# right once parasitics are there, so those stages read them later themselves
proc read_constraints {} {
  if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
  }
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set ::sdc_messages [utl::teeStringEnd]
}
if {!$::env(CLOCK_TREE_BUILT)} {
  read_constraints
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

file mkdir $::env(REPORTS)

# options of the router's own for hold repair, which a level may give
proc hold_repair_options {} {
  expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}
}

proc write_stage {} {
  write_db $::env(OUT).odb
  write_def $::env(OUT).def
}

proc report_stage {} {
  set name $::env(REPORTS)/[file tail $::env(OUT)]
  report_worst_slack -max -digits 1 > $name.timing.txt
  report_tns -digits 1 >> $name.timing.txt
  report_worst_slack -min -digits 1 >> $name.timing.txt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $name.timing.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $name.timing.txt
  report_design_area > $name.area.txt
  report_cells
  puts [format "%s: setup wns %.1f tns %.1f, hold wns %.1f (ps)" [file tail $::env(OUT)] \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# cell mix: macros, flops, clock gates, physical cells and the share of the fastest threshold
proc report_cells {} {
  set counts [dict create cells 0 logic 0 flops 0 clock_gates 0 buffers 0 physical 0 macros 0 slvt 0 area 0.0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[$master getType] ni {CORE CORE_FEEDTHRU CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      dict incr counts physical
      continue
    }
    if {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match {ICG*} $name]} {
      dict incr counts clock_gates
    } elseif {[$master isSequential]} {
      dict incr counts flops
    } else {
      dict incr counts logic
      if {[regexp {^(BUF|HB|INV)} $name]} {
        dict incr counts buffers
      }
    }
    if {[string match {*_SL} $name]} {
      dict incr counts slvt
    }
  }
  dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  dict set counts area [format %.1f [dict get $counts area]]
  set channel [open $::env(REPORTS)/[file tail $::env(OUT)].cells.txt w]
  dict for {key value} $counts {
    puts $channel "$key $value"
  }
  close $channel
  puts "[file tail $::env(OUT)]: [dict get $counts cells] cells ([dict get $counts logic] logic, [dict get $counts flops] flops, [dict get $counts clock_gates] clock gates, [dict get $counts buffers] buffers and inverters), [dict get $counts macros] macros, SLVT [dict get $counts slvt_pct]%"
}
