# one mode at one corner; with several corners in one session, generated clocks mix their latencies
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
source $out/budgets.tcl
set clock [dict get $budgets clock]
set period [dict get $budgets period]

# the top linked flat, every partition copy from the same netlist and parasitics
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set partitions [lsort [lmap cell [get_cells *] {
  expr {[get_property $cell ref_name] eq $::env(PARTITION) ? [get_full_name $cell] : [continue]}
}]]
puts "partitions: $partitions"

read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# the top's constraints behind the tree; they pick the register at the mean arrival, so the wires come first,
# and the top's wires again after its port loads
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# the memories inside the partitions have a typical view only, so they keep the partition's wider derate
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
read_spef $::env(TOP_SPEF)

# whole design
set summary [open $out/summary.txt w]
proc record {args} {
  puts $::summary [join $args \t]
}
record setup_wns [worst_slack -max]
record setup_tns [total_negative_slack -max]
record hold_wns [worst_slack -min]
record hold_tns [total_negative_slack -min]

# drivers without parasitics; unloaded outputs, such as an adder's unused carry, have no wire to annotate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listed 1
  } elseif {[regexp {^Found} $line]} {
    set listed 0
  } elseif {$listed && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        lappend loaded $name
        break
      }
    }
    $pins finish
  }
}
record unannotated_loaded_drivers [llength $loaded] [lrange $loaded 0 9]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out/hold_paths.txt

# arrival or slack at a pin for one edge, empty where no path is timed; worst gives both edges' values
proc edge_value {pin property side edge} {
  set value [get_property $pin ${property}_${side}_$edge]
  expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}
}
proc worst {pin property side} {
  lmap edge {rise fall} {
    set value [edge_value $pin $property $side $edge]
    expr {$value eq "" ? [continue] : $value}
  }
}

# scan_en's ends: the worst setup and hold slack at every scan-flop select pin and at every clock gate's test
# input, over both levels, with the number of pins that a timed path reaches; where the mode holds scan_en by
# case analysis, none is reached
foreach {group masters} {select_pins SDF* gate_test_inputs ICG*} {
  set total 0
  set timed 0
  set setup_worst ""
  set hold_worst ""
  set setup_pin -
  set hold_pin -
  foreach cell [get_cells -hierarchical -quiet *] {
    if {![string match $masters [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin eq ""} continue
    incr total
    set setup [worst $pin slack max]
    set hold [worst $pin slack min]
    if {![llength $setup] && ![llength $hold]} continue
    incr timed
    foreach side {setup hold} {
      set values [set $side]
      if {![llength $values]} continue
      set value [tcl::mathfunc::min {*}$values]
      if {[set ${side}_worst] eq "" || $value < [set ${side}_worst]} {
        set ${side}_worst $value
        set ${side}_pin [get_full_name $pin]
      }
    }
  }
  record scan_en_$group $total $timed [expr {$setup_worst eq "" ? "-" : $setup_worst}] $setup_pin \
    [expr {$hold_worst eq "" ? "-" : $hold_worst}] $hold_pin
}

# mean clock arrival, midway between early and late, at the rising-edge registers of each partition and of the
# spine; memories and clock gates are no sinks of the tree
set sums [dict create]
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match {fake*} [get_property $cell ref_name]] || [string match {ICG*} [get_property $cell ref_name]]} continue
  set late [edge_value $pin arrival max rise]
  set early [edge_value $pin arrival min rise]
  if {$late eq "" || $early eq ""} continue
  set owner spine
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set owner $partition
    }
  }
  dict lappend sums $owner [expr {($late + $early) / 2.0}]
}
set means [dict create]
dict for {owner values} $sums {
  dict set means $owner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  record mean_arrival $owner [format %.2f [dict get $means $owner]] [llength $values]
}

# every partition pin: the worst path through it, and the part of that path outside the partition against
# the budget. The whole wire of a boundary net counts as outside, the cells on either side as their own.
set setup_uncertainty [dict get $budgets uncertainty_setup]
set hold_uncertainty [dict get $budgets uncertainty_hold]
set table [open $out/pins.tsv w]
puts $table [join {pin direction budget_max setup_slack outside_max budget_min hold_slack outside_min} \t]
foreach partition $partitions {
  if {![dict exists $means $partition]} {
    error "no clocked register found in $partition"
  }
  set mean [dict get $means $partition]
  foreach hierarchical [get_pins $partition/*] {
    set port [string range [get_full_name $hierarchical] [string length $partition/] end]
    if {![dict exists $budgets ports $port]} continue
    set budget_max [dict get $budgets ports $port max]
    set budget_min [dict get $budgets ports $port min]
    set inside {}
    set outside {}
    set net [get_nets -quiet -of_objects $hierarchical]
    if {$net eq ""} {
      puts $table [join [list [get_full_name $hierarchical] unconnected $budget_max - - $budget_min - -] \t]
      continue
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical]} continue
      if {[string match $partition/* [get_full_name $pin]]} {
        lappend inside $pin
      } else {
        lappend outside $pin
      }
    }
    $pins finish
    set direction [get_property $hierarchical direction]
    if {$direction eq "input"} {
      set loads [lmap pin $inside {expr {[$pin is_load] ? $pin : [continue]}}]
      set late {}
      set early {}
      set setup {}
      set hold {}
      foreach load $loads {
        lappend late {*}[worst $load arrival max]
        lappend early {*}[worst $load arrival min]
        lappend setup {*}[worst $load slack max]
        lappend hold {*}[worst $load slack min]
      }
      set outside_max [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] - $mean : ""}]
      set outside_min [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] - $mean : ""}]
    } else {
      set drivers [lmap pin $inside {expr {[$pin is_driver] ? $pin : [continue]}}]
      if {[llength $drivers] != 1} {
        error "[get_full_name $hierarchical] has [llength $drivers] drivers inside"
      }
      set driver [lindex $drivers 0]
      set loads [lmap pin $outside {expr {[$pin is_load] ? $pin : [continue]}}]
      set setup {}
      set hold {}
      set late_required {}
      set early_required {}
      foreach edge {rise fall} {
        set late [edge_value $driver arrival max $edge]
        set early [edge_value $driver arrival min $edge]
        foreach load $loads {
          set slack [edge_value $load slack max $edge]
          if {$slack ne ""} {
            lappend setup $slack
            if {$late ne ""} {
              lappend late_required [expr {$late + $slack}]
            }
          }
          set slack [edge_value $load slack min $edge]
          if {$slack ne ""} {
            lappend hold $slack
            if {$early ne ""} {
              lappend early_required [expr {$early - $slack}]
            }
          }
        }
      }
      set outside_max [expr {[llength $late_required] ? $period - $setup_uncertainty + $mean - [tcl::mathfunc::min {*}$late_required] : ""}]
      set outside_min [expr {[llength $early_required] ? $mean + $hold_uncertainty - [tcl::mathfunc::max {*}$early_required] : ""}]
    }
    set setup [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : ""}]
    set hold [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : ""}]
    set row [list [get_full_name $hierarchical] $direction $budget_max $setup $outside_max $budget_min $hold $outside_min]
    puts $table [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value eq "" ? "-" : $value}}] \t]
  }
}
close $table
close $summary
puts "flat timing $mode: done"
