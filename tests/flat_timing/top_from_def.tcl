read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(TOP_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_SLOW) $::env(TOP_MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(TOP_DEF)
write_verilog $::env(OUT)/top_from_def.v

# routed wires are extracted; a placed layout only gets the estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT)/top_from_def.spef
  puts "parasitics: extracted, $routed routed nets"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(OUT)/top_from_def.spef
  puts "parasitics: estimated from placement"
}
