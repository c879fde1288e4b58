# worst setup and hold of one sign-off mode on a routed level, by interface, with both corners loaded
source flow/common/open.tcl
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
read_constraints
read_spef $::env(SPEF)

proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
      lappend found {*}$ports
    }
  }
  return $found
}
proc worst {kind args} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    return "      -"
  }
  format %7.1f [get_property $path slack]
}

set channel [open $::env(TIMING_REPORT) w]
set registers [all_registers]
set classes [list \
  "scan inputs" [list -from [ports_of {scan_in*}]] \
  "scan outputs" [list -to [ports_of {scan_out*}]] \
  "request inputs" [list -from [ports_of {req_valid* req_data*}]] \
  "port outputs" [list -to [ports_of {req_ready* req_flush* grant_*}]] \
  "bus inputs" [list -from [ports_of {bus_in*}]] \
  "bus outputs" [list -to [ports_of {bus_out*}]] \
  "spine inputs" [list -from [ports_of {rst_n slot_start weight_output* match_valid* match_output*}]] \
  "spine outputs" [list -to [ports_of {weight_value* pll_settings*}]] \
  "PLL lock" [list -from [get_pins -quiet u_pll/lock]] \
  "internal" [list -from $registers -to $registers]]
puts $channel [format "%-16s %7s %7s" class setup hold]
foreach {name options} $classes {
  if {[lsearch -exact $options {}] >= 0} continue
  puts $channel [format "%-16s %s %s" $name [worst max {*}$options] [worst min {*}$options]]
}
puts $channel [format "%-16s %7.1f %7.1f" all [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(TIMING_REPORT).paths
close $channel
