add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails under the rows, straps on M5 that are the partition's supply pins; the top lands on them from above
# the rails take about 28 ohm/um, so the strap pitch keeps each row end near a via stack of each net
# straps stay 0.216 um wide, the only width whose power via fills a strap across as the deck wants
set pitch $::env(STRAP_PITCH)
set width $::env(STRAP_WIDTH)
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the memories' M4 rails join the same M5 straps, which cross them
# where a strap only partly covers a rail end, the single cuts that would fit break the deck's self-aligned
# via rule, so that crossing stays without a via
set memories [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
define_pdn_grid -name memories -macro -cells [lsort -unique [lmap inst $memories {[$inst getMaster] getName}]] \
  -halo [lrepeat 4 $halo]
add_pdn_connect -grid memories -layers {M4 M5} -dont_use_vias {VIA45.*} -max_rows 1
pdngen

# fine straps over the register files
# a file's eleven M4 rails per net take about 5 ohm/um, and the core straps alone leave several mV along them
# finer straps go between the core straps in a second pass, so that the core straps run through unbroken
# the core pitch is an odd multiple of theirs, so both sets alternate VSS and VDD alike
set m5 [[ord::get_db_tech] findLayer M5]
set fine $::env(MACRO_STRAP_PITCH)
set ratio [expr {$pitch / $fine}]
if {abs($ratio - round($ratio)) > 1e-6 || round($ratio) % 2 == 0} {
  error "STRAP_PITCH $pitch is no odd multiple of MACRO_STRAP_PITCH $fine"
}
set ground_x [lindex [lsort -integer [concat {*}[lmap wire [[$block findNet VSS] getSWires] {
  lmap shape [$wire getWires] {
    if {[$shape isVia] || [$shape getTechLayer] ne $m5} continue
    expr {([$shape xMin] + [$shape xMax]) / 2}
  }
}]]] 0]
set fine_macros [lmap inst $memories {
  if {[[$inst getMaster] getName] ni $::env(MACRO_STRAP_CELLS)} continue
  set inst
}]
set phases [lsort -unique [lmap inst $fine_macros {
  format %.3f [expr {fmod([ord::dbu_to_microns [expr {$ground_x - [[$inst getBBox] xMin]}]] + 100 * $fine, $fine)}]
}]]
if {[llength $phases] != 1} {
  error "fine straps need instances of $::env(MACRO_STRAP_CELLS) at one phase of their pitch, found: $phases"
}

pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name fine -macro -cells $::env(MACRO_STRAP_CELLS)
add_pdn_stripe -grid fine -layer M5 -width $width -pitch $fine -spacing [expr {$fine / 2 - $width}] \
  -offset [lindex $phases 0] -starts_with GROUND
add_pdn_connect -grid fine -layers {M4 M5} -dont_use_vias {VIA45.*} -max_rows 1
pdngen

# memory rail vias
# pdngen fills each crossing up to the rail's 96 nm, an even multiple of the M4 width, which the deck refuses
# wherever the memories are black boxes and the plate stands alone
# the plate is cut back to 72 nm inside the rail, room for one cut row, since a plate taller than the rail
# would not merge with it into a rectangle
# a plate within 40 nm of a memory signal pin is left out, as the wire that ends on that pin lies beside the
# rail end at the same height
set m4 [[ord::get_db_tech] findLayer M4]
set unit [$m4 getWidth]
set pin_gap [ord::microns_to_dbu 0.040]
set signal_pins {}
foreach inst $memories {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend signal_pins [$iterm getBBox]
  }
}
proc near_pin {box x y} {
  foreach pin $::signal_pins {
    set dx [expr {max(0, [$pin xMin] - $x - [$box xMax], $x + [$box xMin] - [$pin xMax])}]
    set dy [expr {max(0, [$pin yMin] - $y - [$box yMax], $y + [$box yMin] - [$pin yMax])}]
    if {hypot($dx, $dy) < $::pin_gap} {
      return 1
    }
  }
  return 0
}

set plates {}
set trimmed 0
set dropped 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $m4 || ![$via hasParams]} continue
      set params [$via getViaParams]
      set rows [$params getNumCutRows]
      set enclosure [$params getYBottomEnclosure]
      set height [expr {2 * $enclosure + $rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
      if {$height % (2 * $unit) != 0} continue
      if {$enclosure < $unit / 2} {
        error "via [$via getName] has a plate of $height with no room to cut it back"
      }

      set name [string map [list _${height}_ _[expr {$height - $unit}]_] [$via getName]]
      if {![dict exists $plates $name]} {
        set plate [$block findVia $name]
        if {$plate eq "NULL"} {
          set plate [odb::dbVia_create $block $name]
          $params setYBottomEnclosure [expr {$enclosure - $unit / 2}]
          $plate setViaGenerateRule [$via getViaGenerateRule]
          $plate setViaParams $params
        }
        dict set plates $name $plate
      }
      set plate [dict get $plates $name]
      foreach box [$plate getBoxes] {
        if {[$box getTechLayer] eq $m4} {
          set outline $box
        }
      }

      lassign [$shape getViaXY] x y
      odb::dbSBox_destroy $shape
      if {[near_pin $outline $x $y]} {
        incr dropped
        continue
      }
      odb::dbSBox_create $wire $plate $x $y STRIPE
      incr trimmed
    }
  }
}
puts "memory rail vias: $trimmed plates cut back by one width, $dropped left out beside signal pins"

# supply pins on the fine straps
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [lindex [$net getBTerms] 0]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m5} continue
      foreach inst $fine_macros {
        set box [$inst getBBox]
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m5 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}
