# report.tcl OUT SOURCE RUN...: one report over the runs (MODE_CORNER folders under OUT), exit 1 on any miss
lassign $argv out source
set runs [lrange $argv 2 end]
# FLAT_SCAN_EN=timed: constraints that time scan_en in shift mode, as revision B0's do
set scan_en_timed [expr {[info exists ::env(FLAT_SCAN_EN)] && $::env(FLAT_SCAN_EN) eq "timed"}]

set lines {}
set misses {}
proc say {text} {
  lappend ::lines $text
}
proc miss {text} {
  lappend ::misses $text
}
proc number {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : "-"}
}

say "flat timing of the top with every partition copy, one session per mode and corner"
say "inputs: $source"
say ""

foreach run $runs {
  set folder $out/$run
  if {![file exists $folder/summary.txt] || ![file exists $folder/pins.tsv]} {
    say "$run: no results"
    miss "$run did not run to the end, see $folder/flat.log"
    continue
  }

  # whole design
  set summary [dict create]
  set means {}
  set scan_en_ends {}
  set channel [open $folder/summary.txt]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "mean_arrival"} {
      lappend means [lindex $fields 1] [lindex $fields 2]
    } elseif {[string match scan_en_* [lindex $fields 0]]} {
      lappend scan_en_ends [lrange $fields 0 end]
    } else {
      dict set summary [lindex $fields 0] [lindex $fields 1]
    }
  }
  close $channel
  say [format "%-12s setup WNS %8s TNS %10s   hold WNS %8s TNS %10s   (ps)" $run \
    [number [dict get $summary setup_wns]] [number [dict get $summary setup_tns]] \
    [number [dict get $summary hold_wns]] [number [dict get $summary hold_tns]]]
  foreach side {setup hold} {
    if {[dict get $summary ${side}_wns] < 0} {
      miss "$run: $side WNS [number [dict get $summary ${side}_wns]] ps"
    }
  }
  say "             mean clock arrival (ps): [join [lmap {owner value} $means {format "%s %s" $owner $value}] {, }]"
  # scan_en's ends; with --scan-en-timed, shift must reach every one of them with a timed path
  if {[llength $scan_en_ends] != 2} {
    miss "$run: no count of scan_en's ends in $folder/summary.txt"
  }
  foreach row $scan_en_ends {
    lassign $row name total timed setup setup_pin hold hold_pin
    set group [string map {scan_en_select_pins "scan-flop select pins" scan_en_gate_test_inputs "clock-gate test inputs"} $name]
    if {$timed == 0} {
      say [format "             scan_en to %d %s: none timed" $total $group]
    } else {
      say [format "             scan_en to %d %s: %d timed, worst setup %s ps at %s, worst hold %s ps at %s" $total $group \
        $timed [number $setup] $setup_pin [number $hold] $hold_pin]
    }
    if {$::scan_en_timed && [string match shift_* $run]} {
      if {$total == 0} {
        miss "$run: no $group found"
      } elseif {$timed < $total} {
        miss "$run: scan_en reaches [expr {$total - $timed}] of $total $group without a timed path"
      }
    }
  }
  if {[dict get $summary unannotated_loaded_drivers] > 0} {
    miss "$run: [dict get $summary unannotated_loaded_drivers] loaded nets without parasitics"
  }

  # pin groups: the worst use of the budget over every copy and bit; min is the least delay outside, which
  # the partition assumed to be at least its -min budget
  set groups [dict create]
  set untimed [dict create]
  set channel [open $folder/pins.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] pin direction budget_max setup outside_max budget_min hold outside_min
    regsub {^[^/]+/} $pin {} port
    regsub {\[\d+\]$} $port {} group
    if {$direction eq "unconnected" || "-" in [list $setup $outside_max $hold $outside_min]} {
      dict lappend untimed $group $pin
      continue
    }
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create direction $direction budget_max $budget_max budget_min $budget_min \
        use_max -1e9 pin_max "" use_min 1e9 pin_min "" setup 1e9 hold 1e9 count 0 over_max 0 under_min 0]
    }
    set entry [dict get $groups $group]
    dict incr entry count
    if {$outside_max > [dict get $entry use_max]} {
      dict set entry use_max $outside_max
      dict set entry pin_max $pin
    }
    if {$outside_min < [dict get $entry use_min]} {
      dict set entry use_min $outside_min
      dict set entry pin_min $pin
    }
    dict set entry setup [expr {min([dict get $entry setup], $setup)}]
    dict set entry hold [expr {min([dict get $entry hold], $hold)}]
    dict set groups $group $entry
    if {$outside_max > $budget_max} {
      dict set groups $group over_max [expr {[dict get $groups $group over_max] + 1}]
    }
    if {$outside_min < $budget_min} {
      dict set groups $group under_min [expr {[dict get $groups $group under_min] + 1}]
    }
  }
  close $channel
  dict for {group pins} $untimed {
    miss "$run: [llength $pins] $group pins carry no timed path, such as [lindex $pins 0]"
  }
  say [format "             %-20s %-6s %5s %7s %7s  %5s %7s %7s  %8s %8s  %s" group dir pins budget use \
    margin min use margin setup hold "worst pin (max side)"]
  foreach group [lsort [dict keys $groups]] {
    set entry [dict get $groups $group]
    set use_max [dict get $entry use_max]
    set use_min [dict get $entry use_min]
    set budget_max [dict get $entry budget_max]
    set budget_min [dict get $entry budget_min]
    set verdict [expr {$use_max <= $budget_max && $use_min >= $budget_min ? "" : "  OVER"}]
    if {[dict get $entry over_max]} {
      miss [format "%s: %d %s pins use more than %.0f ps outside, up to %.1f at %s" $run [dict get $entry over_max] \
        $group $budget_max $use_max [dict get $entry pin_max]]
    }
    if {[dict get $entry under_min]} {
      miss [format "%s: %d %s pins have less than %.0f ps outside, down to %.1f at %s" $run [dict get $entry under_min] \
        $group $budget_min $use_min [dict get $entry pin_min]]
    }
    say [format "             %-20s %-6s %5d %7.0f %7.1f %7.1f  %5.0f %7.1f %7.1f  %8.1f %8.1f  %s%s" $group \
      [dict get $entry direction] [dict get $entry count] $budget_max $use_max [expr {$budget_max - $use_max}] \
      $budget_min $use_min [expr {$use_min - $budget_min}] [dict get $entry setup] [dict get $entry hold] \
      [dict get $entry pin_max] $verdict]
  }
  say ""
}

if {[llength $misses]} {
  say "misses ([llength $misses]):"
  foreach text [lrange $misses 0 39] {
    say "  $text"
  }
  if {[llength $misses] > 40} {
    say "  and [expr {[llength $misses] - 40}] more"
  }
  say "FLAT TIMING FAIL"
} else {
  say "FLAT TIMING PASS"
}
set channel [open $out/report.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $misses] ? 1 : 0}]
