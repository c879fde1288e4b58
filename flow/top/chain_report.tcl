# tclsh flow/top/chain_report.tcl PARTITION_CHAINS TOP_CHAINS PARTITIONS
# Lengths of all scan chains at the top's ports: partition k drives ports 4k to 4k+3 with its own four chains,
# and the spine's chains come after them. Balance is the shortest chain against the longest.
lassign $argv partition_file top_file partitions

proc lengths {file} {
  set counts [dict create]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    dict incr counts [lindex [split $line \t] 0]
  }
  close $channel
  return $counts
}

set partition [lengths $partition_file]
set ports [dict create]
for {set k 0} {$k < $partitions} {incr k} {
  dict for {chain length} $partition {
    dict set ports [expr {4 * $k + $chain}] [list $length "u_sched_$k chain $chain"]
  }
}
dict for {port length} [lengths $top_file] {
  dict set ports $port [list $length "spine"]
}

puts "port\tflops\tchain"
foreach port [lsort -integer [dict keys $ports]] {
  lassign [dict get $ports $port] length source
  puts "$port\t$length\t$source"
}
set all [lmap value [dict values $ports] {lindex $value 0}]
set shortest [tcl::mathfunc::min {*}$all]
set longest [tcl::mathfunc::max {*}$all]
puts [format "chains %d, %d to %d flops, shortest %.1f%% under the longest" [llength $all] $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}]]
