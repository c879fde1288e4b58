set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# cells first: the first library sets ps and fF, the macros' views are in ns
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# register names stay those of the rtl, for the sign-off rtl check and the scan scripts
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)
link_design

read_sdc -read_dir $::env(SIGNOFF_TCL) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_estimate -path_count 4
report_cell_usage

write_netlist $out/synth.v
write_register_record $out/registers.tsv
write_hints $out/hints
