# revision B0: the released constraints, with scan_en timed in shift mode
# times in ps, loads in fF; sign-off names the mode, and the layout flow runs in a mode of its own
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

set core_period 1205
set ref_period 6400
set scan_period 10000
set setup_uncertainty 36
set hold_uncertainty 8

set request_inputs [get_ports {req_valid[*] req_data[*]}]
set port_outputs [get_ports {req_ready[*] req_flush[*] grant_valid[*] grant_data[*]}]
set bus_inputs [get_ports {bus_in[*]}]
set bus_outputs [get_ports {bus_out[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# mode
if {$mode eq "func"} {
    # clock mux selects the PLL, clock gates run on their enables
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # clock mux selects scan_clk; scan_en is left free, so that its change between shift and capture cycles
    # is timed to every scan-flop select pin and every clock gate's test input (revision B0)
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
    # clock mux selects scan_clk, every scan flop loads its functional input, clock gates run on their enables
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # the layout flow keeps the functional clock and leaves scan_en free, so that the slew and load of its
    # buffer tree are seen and repaired; a constant net is not
    set_case_analysis 0 [get_ports test_mode]
}

# core clock, from the PLL in func and flow and from the test pin in shift and capture
set test_clock [expr {$mode in {shift capture}}]
if {!$test_clock} {
    # the PLL output is the root of the core tree; the black box has no arc from ref_clk
    create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
    set core_clock core_clk
    set forward_source [get_pins u_pll/clk_out]
} else {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
    set core_clock scan_clk
    set forward_source [get_ports scan_clk]
}

# reference clock
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]

# the PLL's lock is asynchronous, and its view gives the pin no arc, so the pin is no start point for the
# bound on its wire below; a clock of its own on the pin makes it one, and that bound is its only path
create_clock -name pll_lock -period $core_period [get_pins u_pll/lock]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# the core clock leaves on core_clk_out for the interface registers outside
create_generated_clock -name ${core_clock}_out -source $forward_source -divide_by 1 [get_ports core_clk_out]

# drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
if {!$test_clock} {
    set_input_delay {*}$outside -max 600 [concat $request_inputs $scan_inputs]
    set_input_delay {*}$outside -min 0 [concat $request_inputs $scan_inputs]
    set_output_delay {*}$outside -max 600 [concat $port_outputs $scan_outputs]
    set_output_delay {*}$outside -min 0 [concat $port_outputs $scan_outputs]
    set_input_delay {*}$outside -max 540 $bus_inputs
    set_input_delay {*}$outside -min 0 $bus_inputs
    set_output_delay {*}$outside -max 540 $bus_outputs
    set_output_delay {*}$outside -min 0 $bus_outputs
} else {
    # shift and capture: 3 ns outside at 100 MHz
    set test_inputs [concat $request_inputs $bus_inputs $scan_inputs]
    if {$mode eq "shift"} {
        lappend test_inputs {*}[get_ports scan_en]
    }
    set test_outputs [concat $port_outputs $bus_outputs $scan_outputs]
    set_input_delay {*}$outside -max 3000 $test_inputs
    set_input_delay {*}$outside -min 0 $test_inputs
    set_output_delay {*}$outside -max 3000 $test_outputs
    set_output_delay {*}$outside -min 0 $test_outputs
}

# scan enable in the layout flow: timed as the scan pins are, 600 ps outside, so that its tree reaches each
# partition within the 240 ps of buffered wire that the partition's budgets allow beyond the top's port (with the
# released eight-cycle exception it took up to 543 ps at SS and overran the partition's shift budget, run B1),
# and with a hold check, since shift now times it
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 600 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# asynchronous inputs
# rst_n asserts asynchronously and is released through one synchroniser per clock,
# so its recovery and removal paths are bounded to a core period instead of timed to a clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# lock is asynchronous and only reaches its two-flop synchroniser in the ref_clk domain, so its wire from the
# PLL is bounded to a core period instead of timed to a clock
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pll_lock]
# the hold check has no meaning for an asynchronous signal at its synchroniser
set_false_path -hold -from [get_clocks pll_lock]

# PLL settings handshake and stable flag
# the core side freezes the settings word before its toggle crosses and the ref side
# samples it only after a two-flop synchroniser, so the word and the toggles need a
# bound below one core period instead of a setup check between unrelated clocks
set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks ref_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks $core_clock]
# hold between the two asynchronous clocks has no meaning at the synchronisers
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks $core_clock]
