# CHECK_CASE names a script that spoils the layout before the checks
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set failures 0
proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL $message"
    incr ::failures
  }
}
proc microns {value} {
  expr {$value / double([$::tech getDbUnitsPerMicron])}
}
proc box {object} {
  set box [expr {[catch {$object getBBox} found] ? $object : $found}]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 + 1e-3 && $oy0 <= $iy0 + 1e-3 && $ox1 >= $ix1 - 1e-3 && $oy1 >= $iy1 - 1e-3}
}
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  box [lindex [$bterm getBPins] 0]
}
proc pin_layer {name} {
  set bpin [lindex [[$::block findBTerm $name] getBPins] 0]
  [[lindex [$bpin getBoxes] 0] getTechLayer] getName
}

lassign [box $block] - - die_width die_height
set die_x [expr {$die_width / 2}]
set die_y [expr {$die_height / 2}]

# outline about 4:5
set ratio [expr {$die_width / $die_height}]
check {abs($ratio - 0.8) <= 0.04} [format "outline %.1f x %.1f um is %.3f wide for its height, not about 0.8" $die_width $die_height $ratio]

# partitions: two columns, 0 to 3 west and 4 to 7 east from north to south, the east column mirrored,
# channels between rows at most 12 um
set partitions {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_sched_$index]
  check {$inst ne "NULL"} "u_sched_$index is missing"
  if {$inst eq "NULL"} continue
  lappend partitions $inst
  lassign [box $inst] x0 y0 x1 y1
  set east [expr {$index >= 4}]
  check {$east ? $x0 > $die_x : $x1 < $die_x} "u_sched_$index is in the wrong column"
  set orient [$inst getOrient]
  check {$orient eq ($east ? "MY" : "R0")} "u_sched_$index is placed $orient"
  if {$index % 4} {
    lassign [box [$block findInst u_sched_[expr {$index - 1}]]] - above_y0 - -
    set channel [expr {$above_y0 - $y1}]
    check {$channel > 0 && $channel <= 12.0} [format "channel above u_sched_%d is %.2f um" $index $channel]
  }
}

# PLL at the die centre, cell-free halo of 4 um, M1 to M7 blocked over it
set pll [$block findInst u_pll]
set pll_box [box $pll]
lassign $pll_box pll_x0 pll_y0 pll_x1 pll_y1
set pll_x [expr {($pll_x0 + $pll_x1) / 2}]
set pll_y [expr {($pll_y0 + $pll_y1) / 2}]
check {abs($pll_x - $die_x) <= 0.5 && abs($pll_y - $die_y) <= 0.5} \
  [format "PLL centre %.2f %.2f is not at the die centre %.2f %.2f" $pll_x $pll_y $die_x $die_y]
set halo_box [list [expr {$pll_x0 - 4}] [expr {$pll_y0 - 4}] [expr {$pll_x1 + 4}] [expr {$pll_y1 + 4}]]
set intruders {}
foreach inst [$block getInsts] {
  if {$inst eq $pll || [[$inst getMaster] isBlock]} continue
  if {[overlaps [box $inst] $halo_box]} {
    lappend intruders [$inst getName]
  }
}
check {[llength $intruders] == 0} "cells in the PLL halo: [lrange $intruders 0 4]"
foreach row [$block getRows] {
  check {![overlaps [box $row] $halo_box]} "row [$row getName] runs into the PLL halo"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  dict lappend blocked [[$shape getTechLayer] getName] [box $shape]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set inset [expr {$layer eq "M5" ? 0.3 : 0.0}]
  set needed [list $pll_x0 [expr {$pll_y0 + $inset}] $pll_x1 [expr {$pll_y1 - $inset}]]
  set found 0
  if {[dict exists $blocked $layer]} {
    foreach shape [dict get $blocked $layer] {
      if {[covers $shape $needed]} {
        set found 1
      }
    }
  }
  check {$found} "no routing blockage on $layer over the PLL"
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M8 M9}} continue
      check {![overlaps [box $shape] $pll_box]} "$name strap on $layer crosses the PLL"
    }
  }
}

# bumps: a 50 um grid with the two VDD_PLL sites in the PLL's row, 10 um outside its east and west edges
set map [open $::env(BUMPS)]
gets $map
set bumps {}
while {[gets $map line] >= 0} {
  lappend bumps [split $line \t]
}
close $map
set pll_sites [lsearch -all -inline -index 0 $bumps VDD_PLL]
check {[llength $pll_sites] == 2} "[llength $pll_sites] VDD_PLL bump sites"
foreach site $pll_sites {
  lassign $site - x y
  set gap [expr {$x < $pll_x ? $pll_x0 - $x : $x - $pll_x1}]
  check {abs($y - $pll_y) <= 0.01 && abs($gap - 10.0) <= 0.05} \
    [format "VDD_PLL bump at %.3f %.3f is not in the PLL's row 10 um outside its edge" $x $y]
}
foreach site $bumps {
  lassign $site net x y
  set column [expr {($x - $pll_x + 25.0) / 50.0}]
  set row [expr {($y - $pll_y) / 50.0}]
  check {abs($column - round($column)) < 1e-3 && abs($row - round($row)) < 1e-3} \
    [format "bump %s at %.3f %.3f is off the 50 um grid" $net $x $y]
  if {abs($y - $pll_y - 50.0) < 0.01 && abs($x - $pll_x) < 30.0} {
    check {$net in {VDD VSS}} [format "bump north of the PLL at %.3f is %s, not a core bump" $x $net]
  }
}
set feeds {}
foreach swire [[$block findNet VDD_PLL] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [overlaps [box $shape] $pll_box]} {
      dict incr feeds [[$shape getTechLayer] getName]
    }
  }
}
check {[dict exists $feeds M8] && [dict exists $feeds M9]} "VDD_PLL has no M8 and M9 straps over the PLL"

# signal wiring over the PLL, once routed; the PLL's own nets may enter it only at its pins
set pin_boxes {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  lassign [box $iterm] x0 y0 x1 y1
  dict lappend pin_boxes [$net getName] [list [expr {$x0 - 0.1}] [expr {$y0 - 0.1}] [expr {$x1 + 0.1}] [expr {$y1 + 0.1}]]
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set routed 0
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    incr routed
    lassign [box $shape] x0 y0 x1 y1
    if {![overlaps [list $x0 $y0 $x1 $y1] $pll_box]} continue
    set inside [list [expr {max($x0, $pll_x0)}] [expr {max($y0, $pll_y0)}] [expr {min($x1, $pll_x1)}] [expr {min($y1, $pll_y1)}]]
    set at_pin 0
    if {[dict exists $pin_boxes [$net getName]]} {
      foreach pin [dict get $pin_boxes [$net getName]] {
        if {[covers $pin $inside]} {
          set at_pin 1
        }
      }
    }
    if {!$at_pin} {
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      lappend crossings "[$net getName] on $layer"
    }
  }
}
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  check {$routed > 0} "the layout has no signal wiring to check"
}
check {[llength $crossings] == 0} "[llength $crossings] signal shapes over the PLL: [lrange [lsort -unique $crossings] 0 4]"
puts "check: $routed signal wire shapes read, [llength $crossings] over the PLL"

# ingress bus: bit i at one x on the south and north edges, on M7, in bit order
set bits [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {bus_in\[*}]]
check {$bits == 544} "$bits bus_in pins"
set last -1.0
for {set bit 0} {$bit < $bits} {incr bit} {
  set south [pin_box "bus_in\[$bit\]"]
  set north [pin_box "bus_out\[$bit\]"]
  if {$south eq {} || $north eq {}} {
    check 0 "bus bit $bit has no pin"
    continue
  }
  set x [expr {([lindex $south 0] + [lindex $south 2]) / 2}]
  set north_x [expr {([lindex $north 0] + [lindex $north 2]) / 2}]
  check {abs($x - $north_x) < 1e-3} [format "bus bit %d at x %.3f south and %.3f north" $bit $x $north_x]
  check {$x > $last} "bus bit $bit is out of order"
  check {[lindex $south 1] <= 1e-3 && [lindex $north 3] >= $die_height - 1e-3} "bus bit $bit is off its edges"
  check {[pin_layer "bus_in\[$bit\]"] eq "M7" && [pin_layer "bus_out\[$bit\]"] eq "M7"} "bus bit $bit is not on M7"
  set last $x
}

proc port_of {name} {
  if {[regexp {^(req_valid|req_ready|req_flush|grant_valid)\[(\d+)\]} $name -> base port]} {
    return $port
  }
  if {[regexp {^req_data\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 64}]
  }
  if {[regexp {^grant_data\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 48}]
  }
  return -1
}

# the partition pin that a port reaches, through port buffers
proc partition_pin {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match u_sched_* [$inst getName]]} {
        return $iterm
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isOutputSignal] == [$iterm isInputSignal] && [$other getNet] ne "NULL" &&
            [[$other getNet] getSigType] eq "SIGNAL"} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# pin sides: line card ports beside the partition that serves them, the rest on the south edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [pin_box $name]
  if {$pin eq {}} {
    check 0 "$name has no pin"
    continue
  }
  lassign $pin x0 y0 x1 y1
  set port [port_of $name]
  if {$port >= 0} {
    set east [expr {$port >= 8}]
    check {$east ? $x1 >= $die_width - 1e-3 : $x0 <= 1e-3} "$name is not on the [expr {$east ? "east" : "west"}] edge"
    lassign [box [$block findInst u_sched_[expr {$port / 2}]]] - partition_y0 - partition_y1
    check {$y0 >= $partition_y0 && $y1 <= $partition_y1} "$name is not beside u_sched_[expr {$port / 2}]"
    set target [partition_pin $bterm]
    if {$target eq ""} {
      check 0 "$name reaches no partition pin"
    } else {
      lassign [box $target] - target_y0 - target_y1
      check {abs(($y0 + $y1) / 2 - ($target_y0 + $target_y1) / 2) < 0.001} "$name is not level with its partition pin"
    }
  } elseif {[regexp {^(ref_clk|rst_n|core_clk_out|scan_clk|test_mode|scan_en|scan_in|scan_out)} $name]} {
    check {$y0 <= 1e-3 && abs(($x0 + $x1) / 2 - $die_x) <= 40.0} "$name is not on the south edge near the centre line"
  } elseif {![regexp {^bus_(in|out)\[} $name]} {
    check 0 "$name has no planned side"
  }
}

if {$failures} {
  puts "check_top_floorplan: $failures failures"
  exit 1
}
puts "check_top_floorplan: pass"
