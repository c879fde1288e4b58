proc bits {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lsort -command {apply {{a b} {
    set left 0
    set right 0
    regexp {\[(\d+)\]$} $a -> left
    regexp {\[(\d+)\]$} $b -> right
    expr {$left - $right}
  }}} $names
}
proc port_slice {pattern port count} {
  set all [bits $pattern]
  set size [expr {[llength $all] / $count}]
  lrange $all [expr {$port * $size}] [expr {($port + 1) * $size - 1}]
}
proc on_track {y} {
  expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}
}
proc place_column {names x top bottom} {
  set step [expr {($top - $bottom) / max(1, [llength $names] - 1)}]
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [on_track $y]] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

set die [ord::get_die_area]
lassign $die die_left die_bottom die_right die_top
set lowest_macro $die_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lindex [$inst getLocation] 0] <= [ord::microns_to_dbu [expr {$die_left + 2.0}]]} {
    set lowest_macro [expr {min($lowest_macro, [microns [[$inst getBBox] yMin]])}]
  }
}

# port edge (west): request then grant pins of each port, ports and bits in order from north to south,
# below the descriptor memory that sits on this edge
set ports [llength [get_ports req_valid]]
set west {}
for {set port 0} {$port < $ports} {incr port} {
  lappend west {*}[port_slice req_valid $port $ports] {*}[port_slice req_ready $port $ports] \
    {*}[port_slice req_flush $port $ports] {*}[port_slice req_data $port $ports] \
    {*}[port_slice grant_valid $port $ports] {*}[port_slice grant_data $port $ports]
}
place_column $west $die_left [expr {$lowest_macro - $halo - 1.0}] [expr {$die_bottom + $margin_y + 1.0}]

# spine edge (east): clock at the middle, spine interface above it, reset and test pins below
set north [concat [bits pll_settings_valid] [bits pll_settings] [bits weight_value] [bits weight_output] \
  [bits match_valid] [bits match_output] [bits slot_start]]
set south [concat [bits rst_n] [bits test_mode] [bits scan_en] [bits scan_in] [bits scan_out]]
set middle [expr {($die_bottom + $die_top) / 2}]
set spacing [expr {min(0.96, ($die_top - $die_bottom) / 2 / ([llength $north] + [llength $south] + 1))}]
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list $die_right [on_track $middle]] -force_to_die_boundary
place_column $north $die_right [expr {$middle + $spacing * [llength $north]}] [expr {$middle + $spacing}]
place_column $south $die_right [expr {$middle - $spacing}] [expr {$middle - $spacing * [llength $south]}]

set unplaced [lmap term [$block getBTerms] {
  if {[llength [$term getBPins]]} continue
  $term getName
}]
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}
