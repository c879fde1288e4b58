# the top's register clock spread is widest at FF, where the south bus station's leaves run early; a leaf
# buffer in the slower threshold of the same footprint delays its registers without touching a wire. The
# session loads the fast corner alone, because with both loaded the arrivals mix the corners.
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(OUT).spef

# core clock registers of the top, earliest first; the partitions have their own trees
proc arrivals {} {
  set values {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend values [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  lsort -real -index 0 $values
}
proc spread {values} {
  expr {[lindex $values end 0] - [lindex $values 0 0]}
}

# the earliest register's leaf buffer goes to the regular threshold as long as the spread shrinks
set values [arrivals]
set spread [spread $values]
puts [format "clock vt: %d registers, spread %.1f ps at FF" [llength $values] $spread]
set swapped 0
while {$swapped < $::env(CLOCK_VT_MAX_SWAPS)} {
  set earliest [get_pins [lindex $values 0 1]]
  set driver [get_pins -of_objects [get_nets -of_objects $earliest] -filter "direction==output"]
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF\w+_ASAP7_75t_)L$} $master -> stem]} {
    puts "clock vt: stop, [$inst getName] is $master"
    break
  }
  replace_cell [$inst getName] ${stem}R
  set next [arrivals]
  if {[spread $next] > $spread - 0.05} {
    replace_cell [$inst getName] $master
    puts [format "clock vt: stop, %s would give %.1f ps" [$inst getName] [spread $next]]
    break
  }
  set values $next
  set spread [spread $values]
  incr swapped
  puts [format "clock vt: %s to %sR, spread %.1f ps" [$inst getName] $stem $spread]
}
puts [format "clock vt: %d leaf buffers swapped, spread %.1f ps at FF, setup %.1f ps, hold %.1f ps" \
  $swapped $spread [worst_slack -max] [worst_slack -min]]

write_db $::env(OUT).odb
write_def $::env(OUT).def
