set failures {}

# a level may name messages and ports that it expects, each with its reason beside the setting
set expected [expr {[info exists ::env(CHECK_EXPECTED)] ? $::env(CHECK_EXPECTED) : {}}]
proc expected {text} {
  foreach pattern $::expected {
    if {[regexp -- $pattern $text]} {
      return 1
    }
  }
  return 0
}

# every name in the constraints matched; STA-1122 is the libraries' own, a fast-corner arc that the slow one lacks
foreach line [split $::sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-1122} $line] && ![expected $line]} {
    lappend failures "constraints: $line"
  }
}

# every endpoint and port timed, every register clocked, no loop
with_output_to_variable unconstrained {check_setup -verbose}
foreach line [split $unconstrained \n] {
  if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) } $line]} continue
  if {[regexp {^\s+(\S+)$} $line -> name] && [expected $name]} continue
  lappend failures "timing: $line"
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
