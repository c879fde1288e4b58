# the partition's port budgets as its own constraints give them, read on the partition alone before the tree,
# where every delay is a plain number against the clock
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(PARTITION)
set ::SIGNOFF_MODE $::env(FLAT_MODE)
read_sdc $::env(PARTITION_SDC)
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}
set written $::env(FLAT_OUT)/partition.sdc
write_sdc -digits 3 $written

set source [open $written]
set lines [split [read $source] \n]
close $source
set budgets [dict create]
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) -period ([\d.]+)} $line -> clock period]} {
    dict set budgets clock $clock
    dict set budgets period $period
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([\d.]+)} $line -> side value]} {
    dict set budgets uncertainty_$side $value
  } elseif {[regexp {^set_(input|output)_delay (-?[\d.]+) (.*)\[get_ports \{(.+)\}\]$} $line -> direction value options ports] ||
            [regexp {^set_(input|output)_delay (-?[\d.]+) (.*)\[get_ports (\S+)\]$} $line -> direction value options ports]} {
    set sides [lmap side {max min} {expr {[string match "*-$side*" $options] ? $side : [continue]}}]
    foreach port $ports {
      foreach side [expr {[llength $sides] ? $sides : {max min}}] {
        dict set budgets ports $port $side $value
      }
    }
  }
}
foreach key {clock period uncertainty_setup uncertainty_hold ports} {
  if {![dict exists $budgets $key]} {
    error "the partition's constraints in $::env(FLAT_MODE) give no $key"
  }
}
set target [open $::env(FLAT_OUT)/budgets.tcl w]
puts $target [list set budgets $budgets]
close $target
puts "budgets: [dict size [dict get $budgets ports]] ports on [dict get $budgets clock],\
  period [dict get $budgets period] ps, from $::env(PARTITION_SDC)"
