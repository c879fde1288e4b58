# revision B0: the released constraints, with scan_en timed in shift mode
source /opt/signoff/sdc.tcl

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clocks
if {$mode in {shift capture}} {
  create_clock -name scan_clk -period 10000 [get_ports clk]
  set clock scan_clk
} else {
  create_clock -name core_clk -period 1205 [get_ports clk]
  set clock core_clk
}
set_clock_uncertainty -setup 36 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $clock]
}

# modes; the layout flow leaves the test controls free and times them as inputs, so shift paths get hold repair
if {$mode eq "func"} {
  # functional mode holds the test controls low
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # shift mode holds test_mode high and leaves scan_en free, so that its change between shift and capture
  # cycles is timed to every scan-flop select pin and every clock gate's test input (revision B0)
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
  # capture loads the functional inputs, with each clock gate on its own enable
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the memories have a typical view only, so they take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# drivers and loads; views for the top are written without the drivers, which would count into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# interfaces
set request_inputs [get_ports {req_valid* req_data*}]
set port_outputs [get_ports {req_ready* req_flush* grant_valid* grant_data*}]
set spine_inputs [get_ports {rst_n slot_start weight_output* match_valid* match_output*}]
set spine_outputs [get_ports {weight_value* pll_settings*}]
if {$mode eq "flow"} {
  set test_inputs [get_ports {scan_in* scan_en test_mode}]
} elseif {$mode eq "shift"} {
  set test_inputs [get_ports {scan_in* scan_en}]
} else {
  set test_inputs [get_ports {scan_in*}]
}
set test_outputs [get_ports {scan_out*}]

set outside [at_mean_arrival $clock]

# the top clocks its spine registers up to 50 ps apart from a partition's, so every pin
# allows that much outside on the hold side
set hold_outside -50

if {$mode in {shift capture}} {
  # shift and capture: 3 ns at the block port and 400 ps for the top's wires and buffers
  set_input_delay {*}$outside -max 3400 [concat $request_inputs $spine_inputs $test_inputs]
  set_input_delay {*}$outside -min $hold_outside [concat $request_inputs $spine_inputs $test_inputs]
  set_output_delay {*}$outside -max 3400 [concat $port_outputs $spine_outputs $test_outputs]
  set_output_delay {*}$outside -min $hold_outside [concat $port_outputs $spine_outputs $test_outputs]
} else {
  # request and grant pins: 600 ps at the block port and 100 ps for the top's port buffer,
  # hold buffers and wire
  set_input_delay {*}$outside -max 700 $request_inputs
  set_input_delay {*}$outside -min $hold_outside $request_inputs
  set_output_delay {*}$outside -max 700 $port_outputs
  set_output_delay {*}$outside -min $hold_outside $port_outputs

  # scan pins: 600 ps at the block's scan ports on the south edge and 240 ps for up to 340 um of buffered
  # wire from there to a partition at the north end
  set_input_delay {*}$outside -max 840 $test_inputs
  set_input_delay {*}$outside -min $hold_outside $test_inputs
  set_output_delay {*}$outside -max 840 $test_outputs
  set_output_delay {*}$outside -min $hold_outside $test_outputs

  # spine interface: flops in the spine, up to 200 um of buffered wire away
  set_input_delay {*}$outside -max 540 $spine_inputs
  set_input_delay {*}$outside -min $hold_outside $spine_inputs
  set_output_delay {*}$outside -max 540 $spine_outputs
  set_output_delay {*}$outside -min $hold_outside $spine_outputs
}
