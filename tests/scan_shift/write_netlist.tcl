set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}

read_def $::env(LAYOUT)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST)
