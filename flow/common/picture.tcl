read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only, unless the supplies or the wiring are asked for
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
set supplies [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
set options [list "Nets/Power $supplies" "Nets/Ground $supplies"]
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4} {
  lappend options "Layers/$layer [expr {$wires || ($supplies && $layer eq "M5")}]"
}
if {[info exists ::env(PICTURE_HEATMAP)]} {
  lappend options "Heat Maps/$::env(PICTURE_HEATMAP) true"
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
if {[info exists ::env(PICTURE_AREA)]} {
  lappend arguments -area $::env(PICTURE_AREA)
}
save_image {*}$arguments -width $width $::env(PICTURE)
