set failures {}

# every name in the constraints matched; STA-1122 is the libraries' own, a fast-corner arc that the slow one lacks
foreach line [split $::sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-1122} $line]} {
    lappend failures "constraints: $line"
  }
}

# every endpoint and port timed, every register clocked, no loop
with_output_to_variable unconstrained {check_setup -verbose}
if {[string trim $unconstrained] ne ""} {
  lappend failures "timing: [string range $unconstrained 0 2000]"
}

# legal cells and macros, joined supplies
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  write_db $::env(OUT).rejected.odb
  error "checks failed:\n[join $failures \n]"
}
puts "checks passed: constraints, timing coverage, placement, supplies"
