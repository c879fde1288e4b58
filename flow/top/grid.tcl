source flow/common/open.tcl
source flow/top/common.tcl
set tech [ord::get_db_tech]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# bump sites: a 50 um grid whose row through the PLL centre has two sites midway across it,
# 10 um outside its east and west edges; those two feed VDD_PLL, the rest alternate VDD and VSS
set pll [instance u_pll]
lassign [box_of $pll] pll_x0 pll_y0 pll_x1 pll_y1
lassign [centre_of $pll] pll_cx pll_cy
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set first_x [expr {$pll_cx - $pitch / 2.0 - floor(($pll_cx - $pitch / 2.0 - $pad / 2.0) / $pitch) * $pitch}]
set first_y [expr {$pll_cy - floor(($pll_cy - $pad / 2.0) / $pitch) * $pitch}]
set bumps {}
set column 0
for {set x $first_x} {$x + $pad / 2.0 <= $die_width} {set x [expr {$x + $pitch}]} {
  set row 0
  for {set y $first_y} {$y + $pad / 2.0 <= $die_height} {set y [expr {$y + $pitch}]} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    if {abs($y - $pll_cy) < 0.01 && abs(abs($x - $pll_cx) - $pitch / 2.0) < 0.01} {
      set net VDD_PLL
    }
    lappend bumps [list $net $x $y]
    incr row
  }
  incr column
}
set pll_bumps [lsearch -all -inline -index 0 $bumps VDD_PLL]
if {[llength $pll_bumps] != 2} {
  error "expected two VDD_PLL bump sites, found [llength $pll_bumps]"
}

# the core mesh keeps out of the VDD_PLL pads on M9 and out of the PLL supply rows on M8
set width $::env(MESH_WIDTH)
set clearance 1.0
set pll_band [list [expr {$pll_y0 - $::env(PLL_HALO)}] [expr {$pll_y1 + $::env(PLL_HALO)}]]
set feed_x0 [expr {[lindex $pll_bumps 0 1] - $pad / 2.0 - 0.4}]
set feed_x1 [expr {[lindex $pll_bumps 1 1] + $pad / 2.0 + 0.4}]
set pll_rows {}
foreach term [[$pll getMaster] getMTerms] {
  if {[$term getName] ne "VDD_PLL"} continue
  foreach mpin [$term getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend pll_rows [expr {$pll_y0 + ([microns [$geometry yMin]] + [microns [$geometry yMax]]) / 2.0}]
    }
  }
}
set keep_outs {}
foreach bump $pll_bumps {
  set x [lindex $bump 1]
  lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer M9] \
    [units [expr {$x - $pad / 2.0 - 0.4}]] [units [lindex $pll_band 0]] \
    [units [expr {$x + $pad / 2.0 + 0.4}]] [units [lindex $pll_band 1]]]
}
foreach y $pll_rows {
  lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer M8] \
    [units $feed_x0] [units [expr {$y - $width / 2 - $clearance}]] \
    [units $feed_x1] [units [expr {$y + $width / 2 + $clearance}]]]
}

# VDD_PLL: M9 straps under each of its pads, M8 straps from pad to pad over the PLL's supply rows
set net [$block findNet VDD_PLL]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
foreach bump $pll_bumps {
  set x [lindex $bump 1]
  foreach offset {-6 -2 2 6} {
    odb::dbSBox_create $wire [$tech findLayer M9] \
      [units [expr {$x + $offset - $width / 2}]] [units [expr {[lindex $pll_band 0] + 2}]] \
      [units [expr {$x + $offset + $width / 2}]] [units [expr {[lindex $pll_band 1] - 2}]] STRIPE
  }
}
# two more M9 straps cross the PLL between the core mesh straps and join its supply rows
foreach x [list [expr {$pll_cx - $::env(M9_PITCH) / 2.0}] [expr {$pll_cx + $::env(M9_PITCH) / 2.0}]] {
  odb::dbSBox_create $wire [$tech findLayer M9] [units [expr {$x - $width / 2}]] [units $pll_y0] \
    [units [expr {$x + $width / 2}]] [units $pll_y1] STRIPE
}
foreach y $pll_rows {
  odb::dbSBox_create $wire [$tech findLayer M8] [units [expr {$feed_x0 + $clearance}]] [units [expr {$y - $width / 2}]] \
    [units [expr {$feed_x1 - $clearance}]] [units [expr {$y + $width / 2}]] STRIPE
}

# core grid: rails, M5 straps for the top rows, an M8 and M9 mesh; M8 lines up with the PLL's
# supply rows so that VSS crosses its pins, M9 puts two straps of each net under every pad
set m8_pitch $::env(M8_PITCH)
set m9_pitch $::env(M9_PITCH)
set m8_offset [expr {fmod([lindex $pll_rows 0] - $width / 2, $m8_pitch)}]
set m9_offset [expr {fmod($first_x - 3 * $m9_pitch / 4.0 - $width / 2, $m9_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$m8_pitch / 2.0 - $width}] -pitch $m8_pitch \
  -offset $m8_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$m9_pitch / 2.0 - $width}] -pitch $m9_pitch \
  -offset $m9_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 straps reach the M8 mesh through via stacks
define_pdn_grid -name partitions -macro -cells input_scheduler -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8}

# PLL ground: its M8 rows meet the M9 mesh that crosses it
define_pdn_grid -name pll -macro -cells quadrant_pll -voltage_domains CORE
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

# VDD_PLL feed: vias where its own straps cross under the pads
define_pdn_grid -name pll_feed -existing
add_pdn_connect -grid pll_feed -layers {M8 M9} -cut_pitch 0.114
pdngen
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# bump map: each pad feeds the strap points of its net that lie under it
set map [open $::env(REPORTS)/bumps.tsv w]
puts $map "net\tx\ty"
foreach bump $bumps {
  puts $map [join $bump \t]
}
close $map
set sources [dict create]
foreach bump $bumps {
  lassign $bump name x y
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set strap_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      if {abs($strap_x - $x) > $pad / 2.0} continue
      foreach offset {-6 -2 2 6} {
        set point_y [expr {$y + $offset}]
        if {$point_y < [microns [$box yMin]] || $point_y > [microns [$box yMax]]} continue
        dict lappend sources $name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
}
set fragment [open $::env(REPORTS)/power_sources.toml w]
puts $fragment "\[power\]"
dict for {name points} $sources {
  puts $fragment "sources.$name = \[\n  [join $points ",\n  "],\n\]"
}
close $fragment
puts "bumps: [llength $bumps] sites at $pitch um, VDD_PLL at [join [lmap bump $pll_bumps {format (%.3f,%.3f) {*}[lrange $bump 1 2]}] { and }]"
dict for {name points} $sources {
  puts "sources $name: [llength $points] points"
}

foreach name {VDD VSS VDD_PLL} {
  check_power_grid -net $name
}

write_stage
