source flow/common/open.tcl

# the database and DEF are written before extraction, which drops the router's patches
check_placement -verbose
set final [file dirname $::env(OUT)]/final
write_stage
write_def $final.def
write_verilog $final.v
file mkdir [file dirname $::env(OUT)]/views
write_abstract_lef -bloat_occupied_layers [file dirname $::env(OUT)]/views/$::env(DESIGN).lef

# extracted timing at both corners; the constraints pick the register at the mean clock arrival, so they come
# between two reads of the wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
read_constraints
read_spef $final.spef
report_stage
report_power -corner slow > $::env(REPORTS)/[file tail $::env(OUT)].power.txt
