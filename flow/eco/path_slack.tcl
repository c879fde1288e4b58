# sta flow/eco/path_slack.tcl with LEVEL_NETLIST, LEVEL_SPEF and LIBS set: the worst setup path at SS from the
# request valid pins to the request ready registers, the path that the ready compares of ECO 1 must not slow
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEVEL_NETLIST)
link_design input_scheduler
read_spef $::env(LEVEL_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/input_scheduler.sdc
read_spef $::env(LEVEL_SPEF)
foreach port {0 1} {
  report_checks -path_delay max -from [get_ports "req_valid\[$port\]"] \
    -to [get_pins "g_port\[$port\].u_intake.request_ready\$_DFF_P_/D"] -format end -digits 1
}
