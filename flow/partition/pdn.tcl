add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails under the rows, straps on M5 that are the partition's supply pins; the top lands on them from M6
set pitch $::env(STRAP_PITCH)
set width $::env(STRAP_WIDTH)
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the memories' M4 rails join the same M5 straps, which cross them
define_pdn_grid -name memories -macro -cells [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]] -halo [lrepeat 4 $halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
