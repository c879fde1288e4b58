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
add_pdn_connect -grid memories -layers {M4 M5} -dont_use_vias {VIA45.*}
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
add_pdn_connect -grid fine -layers {M4 M5} -dont_use_vias {VIA45.*}
pdngen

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
