read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set failures {}
proc check {name ok detail} {
  puts [format "check %-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} || [$master getType] eq "ENDCAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization: the outline is sized for the target in the routed partition, whose repair, hold cells and clock
# tree add up to five points after placement; the routed figure is held to the target by the target check
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION)
check utilization [expr {$utilization >= $target - 5 && $utilization <= $target + 1}] \
  [format "%.1f%% of a %.1f x %.1f um core (target %s%% when routed, up to 5 points below it when placed)" \
    $utilization [microns [$core dx]] [microns [$core dy]] $target]

# macros: inside the core, the tall memories on the north edge, pin edges across a channel from another pin edge
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$term getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr count
  }
  set x [expr {$sum / $count}]
  expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? "west" : "east"}
}
set inside 1
set north {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    set inside 0
  }
  if {[microns [$box dy]] > 40} {
    lappend north $inst
  }
}
check macros_inside $inside "[llength $macros] macros within the core"
set flush [expr {[llength $north] == 3}]
foreach inst $north {
  if {[microns [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 0.1} {
    set flush 0
  }
}
check memory_row $flush "[llength $north] memories of 42 um flush with the north core edge"
set order [lmap inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $north] {[$inst getMaster] getName}]
check memory_order [expr {$order eq "fakeram_256x64 fakeram_256x64 fakeram7_256x32"}] \
  "west to east: $order"
set registers [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? $inst : [continue]}}]
set state [lindex [lmap inst $north {expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? $inst : [continue]}}] 0]
set east 1
foreach inst $registers {
  if {$state eq "" || [[$inst getBBox] xMin] < [[$state getBBox] xMax]} {
    set east 0
  }
}
check register_files $east "[llength $registers] register files on the spine side of the queue-state memory"
set facing 1
set detail {}
foreach inst $macros {
  set side [pin_side $inst]
  set box [$inst getBBox]
  set partner ""
  set gap ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set distance [expr {[$other_box xMin] - [$box xMax]}]
    } elseif {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set distance [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      continue
    }
    if {$gap eq "" || $distance < $gap} {
      set gap $distance
      set partner $other
    }
  }
  if {$partner ne "" && [pin_side $partner] eq $side} {
    set partner ""
  }
  if {$partner eq ""} {
    set facing 0
    lappend detail "[$inst getName] ([$inst getOrient], pins $side) faces no pin edge"
  }
}
check pin_channels $facing [expr {$facing ? "every macro's pin edge faces another across a channel" : [join $detail "; "]}]

# keep-outs: no cell within the halo of a macro, and no row piece narrower than the tap rule allows
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
check halos [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"
set narrow 0
foreach row [$block getRows] {
  if {[microns [[$row getBBox] dx]] < $::env(ROW_MIN_WIDTH)} {
    incr narrow
  }
}
check rows [expr {$narrow == 0}] "$narrow row pieces under $::env(ROW_MIN_WIDTH) um"

# pins: all on one layer, requests and grants on the port edge in order, the rest on the spine edge, clock mid-way
proc pin_place {name} {
  set pin [lindex [[$::block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set wrong_layer {}
set wrong_side {}
set west_names {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  lassign [pin_place $name] layer x y
  if {$layer ne $::env(PIN_LAYER)} {
    lappend wrong_layer $name
  }
  set port_side [regexp {^(req_|grant_)} $name]
  set edge [expr {$x <= [$die xMin] + 100 ? "west" : ($x >= [$die xMax] - 100 ? "east" : "inside")}]
  if {($port_side && $edge ne "west") || (!$port_side && $edge ne "east")} {
    lappend wrong_side $name
  }
  if {$port_side} {
    lappend west_names [list $name $y]
  }
}
check pin_layer [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off $::env(PIN_LAYER) [lrange $wrong_layer 0 4]"
check pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins on the wrong edge [lrange $wrong_side 0 4]"
set ordered 1
foreach port {0 1} {
  foreach bus {req_data grant_data} {
    set width [llength [lsearch -all -glob [lmap entry $west_names {lindex $entry 0}] "$bus\\\[*"]]
    set size [expr {$width / 2}]
    set last ""
    for {set bit [expr {$port * $size}]} {$bit < ($port + 1) * $size} {incr bit} {
      set y [lindex [pin_place "$bus\[$bit\]"] 2]
      if {$last ne "" && $y >= $last} {
        set ordered 0
      }
      set last $y
    }
  }
}
set port0 [lindex [pin_place {req_valid[0]}] 2]
set port1 [lindex [pin_place {req_valid[1]}] 2]
check pin_order [expr {$ordered && $port0 > $port1}] "ports from north to south, bits in order"
lassign [pin_place clk] layer x y
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
check clock_pin [expr {abs($y - $middle) <= [ord::microns_to_dbu 1.0]}] [format "clk %.2f um from the middle of the spine edge" [microns [expr {abs($y - $middle)}]]]

# scan: each chain from scan_in to scan_out through every scan flop once, balanced, not inverting overall,
# and every scan enable fed from scan_en; repair may put buffers and inverter pairs on any of these nets
proc buffering {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}
proc inverting {inst} {
  string match INV* [[$inst getMaster] getName]
}
# {pin inversions} of every load that the net reaches through buffers and inverters, ports as {PORT name}
proc reach {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found [list PORT [$term getName] $inversions]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[buffering $inst]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [inverting $inst]}]]
      } else {
        lappend found [list $term [[$term getMTerm] getName] $inversions]
      }
    }
  }
  return $found
}
set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set seen [dict create]
set lengths {}
set broken {}
set chains [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  while 1 {
    set reached [reach $net]
    set next [lsearch -all -inline -index 1 $reached SI]
    set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $reached PORT] scan_out*]
    if {[llength $next] == 1 && ![llength $ports]} {
      lassign [lindex $next 0] term pin extra
      set inst [$term getInst]
      if {[dict exists $seen [$inst getName]]} {
        lappend broken "chain $chain loops at [$inst getName]"
        break
      }
      dict set seen [$inst getName] $chain
      incr length
      set inversions [expr {$inversions + $extra + 1}]
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $ports] == 1 && ![llength $next]} {
      lassign [lindex $ports 0] kind name extra
      if {$name ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at $name"
      }
      if {($inversions + $extra) % 2} {
        lappend broken "chain $chain inverts"
      }
      break
    } else {
      lappend broken "chain $chain forks or stops after $length flops"
      break
    }
  }
  lappend lengths $length
}
set off [expr {[llength $flops] - [dict size $seen]}]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
check scan_chains [expr {$chains == $::env(SCAN_CHAINS) && $off == 0 && $spread <= 1 && ![llength $broken]}] \
  "$chains chains of $lengths flops, $off scan flops off the chains [join $broken {; }]"
set enables [dict create]
foreach entry [reach [[$block findBTerm scan_en] getNet]] {
  lassign $entry term pin inversions
  if {$pin eq "SE" && $inversions % 2 == 0} {
    dict set enables [[$term getInst] getName] 1
  }
}
set stray [llength [lmap inst $flops {expr {[dict exists $enables [$inst getName]] ? [continue] : $inst}}]]
check scan_enable [expr {$stray == 0}] "$stray scan flops whose enable is not scan_en through buffers"

# layers: signals and supplies no higher than M5, in the settings and in the layout
proc level {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}
set ceiling [level M5]
set high {}
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
  if {[level [lindex [split $::env($setting) -] 1]] > $ceiling} {
    lappend high $setting
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $ceiling} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $ceiling} {
        lappend high "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
check layers [expr {![llength $high]}] "layers M1 to M5 only [lrange [lsort -unique $high] 0 4]"

if {[llength $failures]} {
  error "floorplan check failed: $failures"
}
