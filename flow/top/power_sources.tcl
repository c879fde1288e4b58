# tclsh flow/top/power_sources.tcl FRAGMENT CONFIGURATION write|check
# The grid stage writes the bump map's feed points as a [power] fragment. 'write' puts it into the sign-off
# configuration in place of its [power] table; 'check' fails where the committed table differs.
lassign $argv fragment configuration action

set channel [open $fragment]
set sources [string trim [read $channel]]
close $channel
set note "# feed points under the bump pads, written by make top-power-sources from the grid stage's bump map"
set table [string map [list "\[power\]" "\[power\]\n$note"] $sources]

set channel [open $configuration]
set text [read $channel]
close $channel
set start [string first "\n\[power\]" $text]
if {$start < 0} {
  set head [string trimright $text]
  set tail ""
  set current ""
} else {
  set head [string trimright [string range $text 0 $start]]
  set rest [string range $text [expr {$start + 1}] end]
  if {[regexp -indices -line {^\[[^\]]+\]} [string range $rest 8 end] found]} {
    set end [expr {[lindex $found 0] + 8}]
    set current [string trim [string range $rest 0 [expr {$end - 1}]]]
    set tail [string range $rest $end end]
  } else {
    set current [string trim $rest]
    set tail ""
  }
}

if {$action eq "check"} {
  if {$current ne $table} {
    puts "the \[power\] table of $configuration differs from the grid stage's bump map: run make top-power-sources"
    exit 1
  }
  puts "\[power\] sources of $configuration match the bump map"
  exit 0
}
set result "$head\n\n$table\n"
if {$tail ne ""} {
  append result "\n[string trimleft $tail]"
}
set channel [open $configuration w]
puts -nonewline $channel $result
close $channel
puts "wrote the \[power\] sources into $configuration"
