# one corner of one layout: its libraries, database and wires, then the func constraints over the built tree
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "expected one clock in func mode, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set clock_name [get_full_name $clock]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]

# the register that the port budgets count from, as the timer holds it
set written $::env(ARRIVAL_OUT).sdc
write_sdc $written
set source [open $written]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]]]
close $source
if {[llength $references] != 1} {
  error "expected one reference pin in the constraints, found [llength $references]"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference

# rising-edge registers as the constraints count them: no macros, no clock gates or dividers; each pin's
# arrival is midway between early and late, from the clock's rising edge
set out [open $::env(ARRIVAL_OUT) w]
puts $out "corner\t$::env(ARRIVAL_CORNER)"
puts $out "reference\t$reference"
set head "($clock_name ^) r "
set count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  set clock_outputs [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]
  if {1 in $clock_outputs} continue
  set name [get_full_name $pin]
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival at $name"
  }
  puts $out [format "register\t%s\t%.4f" $name [expr {($early + $late) / 2 - $rise}]]
  incr count
}
close $out
if {!$count} {
  error "no register of $clock_name"
}
puts "arrivals written: $count registers, reference $reference"
