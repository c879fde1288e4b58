source flow/common/open.tcl
source flow/top/common.tcl
set tech [ord::get_db_tech]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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

# PLL supply rows on M8
set pll_rows [dict create]
foreach term [[$pll getMaster] getMTerms] {
  foreach mpin [$term getMPins] {
    foreach geometry [$mpin getGeometry] {
      dict lappend pll_rows [$term getName] [expr {$pll_y0 + ([microns [$geometry yMin]] + [microns [$geometry yMax]]) / 2.0}]
    }
  }
}

# strap lattice: three M9 straps of each net under every pad, and VSS on M8 along every PLL supply row,
# where VDD_PLL takes over within the feed region; pdngen counts an offset from the core origin to the
# first strap's centre
set core_x0 [microns [[$block getCoreArea] xMin]]
set core_y0 [microns [[$block getCoreArea] yMin]]
set m8_width $::env(M8_WIDTH)
set m9_width $::env(M9_WIDTH)
set m8_pitch $::env(M8_PITCH)
set m9_pitch $::env(M9_PITCH)
set m9_offset [expr {fmod($first_x + 3 * $m9_pitch / 4.0 - $core_x0, $m9_pitch)}]
set m8_offset [expr {fmod([lindex [dict get $pll_rows VSS] 0] - $m8_pitch / 2.0 - $core_y0 + $m8_pitch, $m8_pitch)}]
# M8_EDGE_PERIODS = -1 starts the lattice one period below the core edge, so that pdngen trims the strap that
# the edge cuts; counted from inside the core, it can add a 0.5 um strap of each net at the edge, which on the
# compact derivative's outline lay 0.06 um apart where wide M8 needs 0.5 um (run C1)
set m8_offset [expr {$m8_offset + $::env(M8_EDGE_PERIODS) * $m8_pitch}]

# PLL band and feed region
set band_y0 [expr {$pll_y0 - $::env(PLL_HALO)}]
set band_y1 [expr {$pll_y1 + $::env(PLL_HALO)}]
set feed_x0 [expr {[lindex $pll_bumps 0 1] - $pad / 2.0}]
set feed_x1 [expr {[lindex $pll_bumps 1 1] + $pad / 2.0}]

# VDD_PLL: every M9 strap position under its pads within the band, the two middle ones over the PLL,
# and M8 from pad to pad on the PLL's VDD_PLL rows; the core mesh keeps out of all of them. The
# keep-outs are narrow bands down the straps' middles, and the straps are drawn after pdngen, which
# would cut the core straps beside them too.
set keep_outs {}
set pll_straps {}
foreach bump $pll_bumps {
  set x [lindex $bump 1]
  for {set strap [expr {$x - 5 * $m9_pitch / 4.0}]} {$strap < $x + $pad / 2.0} {set strap [expr {$strap + $m9_pitch / 2.0}]} {
    lappend pll_straps [list $strap [expr {$band_y0 + 1.0}] [expr {$band_y1 - 1.0}]]
  }
}
foreach strap [list [expr {$pll_cx - $m9_pitch / 4.0}] [expr {$pll_cx + $m9_pitch / 4.0}]] {
  lappend pll_straps [list $strap $pll_y0 $pll_y1]
}
foreach strap $pll_straps {
  lassign $strap x y0 y1
  lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer M9] \
    [units [expr {$x - 0.1}]] [units [expr {$y0 - 1.0}]] [units [expr {$x + 0.1}]] [units [expr {$y1 + 1.0}]]]
}
foreach y [dict get $pll_rows VDD_PLL] {
  lappend keep_outs [odb::dbObstruction_create $block [$tech findLayer M8] \
    [units $feed_x0] [units [expr {$y - 0.1}]] [units $feed_x1] [units [expr {$y + 0.1}]]]
}

# core grid: rails, M5 straps, and the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -spacing [expr {$::env(M5_PITCH) / 2.0 - $::env(M5_WIDTH)}] \
  -pitch $::env(M5_PITCH) -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -pitch $m8_pitch \
  -offset $m8_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -pitch $m9_pitch \
  -offset $m9_offset -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# stacks from M5 to M8 in cuts 0.09 by 0.08 um apart and at most seven rows, which keeps 45 nm between V6
# cuts, M6 under 0.64 um and the M7 pads off the even multiples of 32 nm that the deck forbids
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.09 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 straps reach the M8 mesh through via stacks
define_pdn_grid -name partitions -macro -cells input_scheduler -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.09 0.08} -max_rows 7

# PLL ground: its M8 rows meet the M9 straps that cross it
define_pdn_grid -name pll -macro -cells quadrant_pll -voltage_domains CORE
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
pdngen
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

proc straps {name layer} {
  set found {}
  foreach swire [[$::block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}
proc clear {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}

# vias and plates of one crossing, relative to its centre
proc crossing {name x0 y0 x1 y1} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set found {}
  foreach swire [[$::block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] via_x via_y
        if {$via_x != $x || $via_y != $y} continue
        set master [$box getBlockVia]
        if {$master eq "NULL"} {
          set master [$box getTechVia]
        }
        lappend found [list via $master 0 0]
      } elseif {[[$box getTechLayer] getName] in {M6 M7} && [$box xMin] >= $x0 && [$box xMax] <= $x1
          && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
  }
  return $found
}
proc copy_crossing {swire parts x y} {
  foreach part $parts {
    if {[lindex $part 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $part 1] $x $y STRIPE
    } else {
      lassign $part layer dx0 dy0 dx1 dy1
      odb::dbSBox_create $swire [$::tech findLayer $layer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $dx1}] [expr {$y + $dy1}] STRIPE
    }
  }
}
proc upper_vias {name} {
  set found {}
  foreach swire [[$::block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set master [$box getBlockVia]
      if {$master eq "NULL"} {
        set master [$box getTechVia]
      }
      if {[[$master getBottomLayer] getName] in {M5 M6 M7 M8}} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# templates: core crossings of M5 with M8, and of M8 with M9
set core_m5 [straps VDD M5]
set core_m8 [straps VDD M8]
set core_m9 [straps VDD M9]
set m5_width [units $::env(M5_WIDTH)]
set stack {}
set m9_via {}
foreach m8 $core_m8 {
  lassign $m8 - y0 - y1
  if {$y1 - $y0 != [units $m8_width]} continue
  foreach m5 $core_m5 {
    lassign $m5 x0 s0 x1 s1
    if {$x1 - $x0 == $m5_width && $s0 < $y0 && $s1 > $y1 && $stack eq {}} {
      set found [crossing VDD $x0 $y0 $x1 $y1]
      if {[llength [lsearch -all -index 0 $found via]] == 3} {
        set stack $found
      }
    }
  }
  foreach m9 $core_m9 {
    lassign $m9 x0 s0 x1 s1
    if {$s0 < $y0 && $s1 > $y1 && $m9_via eq {}} {
      set found [crossing VDD $x0 $y0 $x1 $y1]
      if {[llength $found] == 1} {
        set m9_via $found
      }
    }
  }
  if {$stack ne {} && $m9_via ne {}} break
}
if {$stack eq {} || $m9_via eq {}} {
  error "no core crossing to copy the band's vias from"
}

# VDD_PLL straps
set pll_net [$block findNet VDD_PLL]
$pll_net setSpecial
set pll_wire [odb::dbSWire_create $pll_net ROUTED]
foreach strap $pll_straps {
  lassign $strap x y0 y1
  odb::dbSBox_create $pll_wire [$tech findLayer M9] [units [expr {$x - $m9_width / 2}]] [units $y0] \
    [units [expr {$x + $m9_width / 2}]] [units $y1] STRIPE
}
foreach y [dict get $pll_rows VDD_PLL] {
  odb::dbSBox_create $pll_wire [$tech findLayer M8] [units [expr {$feed_x0 + 1.0}]] [units [expr {$y - $m8_width / 2}]] \
    [units [expr {$feed_x1 - 1.0}]] [units [expr {$y + $m8_width / 2}]] STRIPE
}

# pdngen stops the core M8 straps short of the PLL; across the band they are drawn again wherever their
# net has none, so that the cells beside the PLL, under the VDD_PLL pads, reach the mesh within microns
proc band_straps {name rows x0 x1} {
  global stack m9_via m8_width m5_width
  set spacing [units 1.0]
  set others {}
  foreach other {VDD VSS VDD_PLL} {
    foreach box [straps $other M8] {
      lappend others [list {*}$box [expr {$other eq $name ? 0 : $spacing}]]
    }
  }
  set taken [upper_vias $name]
  set m5 [straps $name M5]
  set m9 [straps $name M9]
  set wire [odb::dbSWire_create [$::block findNet $name] ROUTED]
  set count 0
  foreach y $rows {
    set y0 [units [expr {$y - $m8_width / 2}]]
    set y1 [units [expr {$y + $m8_width / 2}]]
    set pieces [list [list [units $x0] [units $x1]]]
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1 gap
      if {$oy0 >= $y1 + $gap || $oy1 <= $y0 - $gap} continue
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$ox1 + $gap <= $px0 || $ox0 - $gap >= $px1} {
          lappend kept $piece
          continue
        }
        if {$ox0 - $gap > $px0} {
          lappend kept [list $px0 [expr {$ox0 - $gap}]]
        }
        if {$ox1 + $gap < $px1} {
          lappend kept [list [expr {$ox1 + $gap}] $px1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$px1 - $px0 < [units 4.0]} continue
      odb::dbSBox_create $wire [$::tech findLayer M8] $px0 $y0 $px1 $y1 STRIPE
      incr count
      foreach strap $m5 {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $px0 && $sx1 <= $px1 && $sy0 <= $y0 && $sy1 >= $y1 && $sx1 - $sx0 == $m5_width
            && [clear $taken $sx0 $y0 $sx1 $y1]} {
          copy_crossing $wire $stack [expr {($sx0 + $sx1) / 2}] [units $y]
        }
      }
      foreach strap $m9 {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $px0 && $sx1 <= $px1 && $sy0 <= $y0 && $sy1 >= $y1 && [clear $taken $sx0 $y0 $sx1 $y1]} {
          copy_crossing $wire $m9_via [expr {($sx0 + $sx1) / 2}] [units $y]
        }
      }
    }
  }
  return $count
}
set reach [expr {$pad / 2.0 + $m9_pitch * 2}]
set power_rows {}
set row_pitch [expr {[lindex [dict get $pll_rows VSS] 0] - [lindex [dict get $pll_rows VDD_PLL] 0]}]
for {set y $pll_y0} {$y <= $pll_y1 + 0.01} {set y [expr {$y + $row_pitch}]} {
  lappend power_rows $y
}
set ground_rows [dict get $pll_rows VSS]
set band_x0 [expr {$feed_x0 - $reach}]
set band_x1 [expr {$feed_x1 + $reach}]
puts "band: [band_straps VDD $power_rows $band_x0 $band_x1] VDD and [band_straps VSS $ground_rows $band_x0 $band_x1] VSS straps on M8"

# VDD_PLL: vias where its straps cross, and its pins under the pads
foreach y [dict get $pll_rows VDD_PLL] {
  foreach strap $pll_straps {
    copy_crossing $pll_wire $m9_via [units [lindex $strap 0]] [units $y]
  }
}
set port [$block findBTerm VDD_PLL]
if {$port eq "NULL"} {
  set port [odb::dbBTerm_create $pll_net VDD_PLL]
}
$port setSigType POWER
$port setIoType INOUT
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
foreach strap [straps VDD_PLL M9] {
  odb::dbBox_create $pin [$tech findLayer M9] {*}$strap
}
$pin setPlacementStatus FIRM

# bump map: each pad feeds the straps of its net that lie under it, over the pad's length
set map [open $::env(REPORTS)/bumps.tsv w]
puts $map "net\tx\ty"
foreach bump $bumps {
  puts $map [join $bump \t]
}
close $map
set sources [dict create]
foreach bump $bumps {
  lassign $bump name x y
  foreach strap [straps $name M9] {
    lassign [lmap value $strap {microns $value}] x0 y0 x1 y1
    if {$x0 < $x - $pad / 2.0 || $x1 > $x + $pad / 2.0} continue
    set step [expr {$x1 - $x0}]
    set count [expr {int(floor($pad / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set point_y [expr {$y - ($count - 1) * $step / 2.0 + $index * $step}]
      if {$point_y >= $y0 && $point_y <= $y1} {
        dict lappend sources $name [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0}] $point_y]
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
