source flow/common/open.tcl
source flow/top/common.tcl
set tech [ord::get_db_tech]

set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set placed {}

proc on_track {layer value} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  microns [expr {$origin + round(([units $value] - $origin) / double($step)) * $step}]
}

# a pin of the layer's width, 0.2 um deep from its edge; made in the database, because the pin placer
# spreads pins that sit closer than its own minimum distance
proc pin {name layer x y} {
  set bterm [$::block findBTerm $name]
  set metal [$::tech findLayer $layer]
  set half [expr {[$metal getWidth] / 2}]
  set depth [units 0.2]
  set x [units $x]
  set y [units $y]
  set die [$::block getDieArea]
  if {$x <= [$die xMin]} {
    set shape [list [$die xMin] [expr {$y - $half}] [expr {[$die xMin] + $depth}] [expr {$y + $half}]]
  } elseif {$x >= [$die xMax]} {
    set shape [list [expr {[$die xMax] - $depth}] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]]
  } elseif {$y <= [$die yMin]} {
    set shape [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + $depth}]]
  } else {
    set shape [list [expr {$x - $half}] [expr {[$die yMax] - $depth}] [expr {$x + $half}] [$die yMax]]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal {*}$shape
  $bpin setPlacementStatus PLACED
  lappend ::placed $name
}

# ports of the line cards: each pin level with the partition pin that it feeds, on the same layer,
# so the wire crosses the port strip straight
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(req_valid|req_data|req_ready|req_flush|grant_valid|grant_data)\[} $name]} continue
  set net [$bterm getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[string match u_sched_* [[$iterm getInst] getName]]} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "$name reaches no partition pin"
  }
  set box [$target getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set east [string match {MY} [[$target getInst] getOrient]]
  pin $name M4 [expr {$east ? $die_width : 0.0}] $y
}

# ingress bus: bit i at one x on both edges, bits rising from west to east around the spine's centre line
lassign [centre_of [instance u_pll]] centre_x centre_y
set bits [llength [get_ports {bus_in[*]}]]
set pitch $::env(BUS_PIN_PITCH)
for {set bit 0} {$bit < $bits} {incr bit} {
  set x [on_track M7 [expr {$centre_x + ($bit - ($bits - 1) / 2.0) * $pitch}]]
  pin "bus_in\[$bit\]" M7 $x 0.0
  pin "bus_out\[$bit\]" M7 $x $die_height
}

# clock, reset and test pins on the south edge: ref_clk right below the PLL's own pin,
# the rest outward from it
set reference [[instance u_pll] findITerm ref_clk]
set box [$reference getBBox]
set reference_x [on_track M5 [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
pin ref_clk M5 $reference_x 0.0
set west {rst_n scan_clk test_mode scan_en}
set east {core_clk_out}
foreach port [get_ports {scan_in[*]}] {
  lappend west [get_name $port]
}
foreach port [get_ports {scan_out[*]}] {
  lappend east [get_name $port]
}
set step $::env(SOUTH_PIN_PITCH)
set x $reference_x
foreach name $west {
  set x [expr {$x - $step}]
  pin $name M5 [on_track M5 $x] 0.0
}
set x $reference_x
foreach name $east {
  set x [expr {$x + $step}]
  pin $name M5 [on_track M5 $x] 0.0
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a place: $missing"
}
puts "pins: [llength $placed] placed"

write_stage
