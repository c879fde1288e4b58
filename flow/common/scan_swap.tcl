source flow/common/open.tcl

set block [ord::get_db_block]
proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

# where a scan clock is named, the flops of other clocks keep their plain cells
set domain {}
if {[info exists ::env(SCAN_CLOCK)] && $::env(SCAN_CLOCK) ne ""} {
  foreach cell [all_registers -clock $::env(SCAN_CLOCK) -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] 1
  }
}

# each plain rising-edge flop becomes its scan twin under the same name, so register names stay those of the rtl;
# the twin has two more pins, which swapMaster refuses, so the instance is made anew
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set other_clock [expr {[dict size $domain] && ![dict exists $domain [$inst getName]]}]
  if {$other_clock || ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend unswapped "[$inst getName] [$master getName]"
    }
    continue
  }
  set twin [find_master SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  $scan setLocation {*}$location
  $scan setOrient $orient
  $scan setPlacementStatus $status
  incr swapped
}
global_connect

set report [open $::env(REPORTS)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "not on a chain [llength $unswapped]"
foreach line $unswapped {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops, [llength $unswapped] other registers stay off the chains"

write_stage
