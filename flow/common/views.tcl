# one corner per session: with several loaded, every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set libraries [dict create ss {LIB_SLOW MACRO_LIBS_SLOW} tt {LIB_TYPICAL MACRO_LIBS_TYPICAL} ff {LIB_FAST MACRO_LIBS_FAST}]
lassign [dict get $libraries $corner] cells macros
foreach lib [concat $::env($cells) $::env($macros)] {
  read_liberty $lib
}
read_db $::env(IN_DB)

# a clock that starts at a black box inside the level has no port to hang the view's arcs on, so for the
# view it enters at a new port on that net, which the written view then declares internal
set spef $::env(SPEF)
if {[info exists ::env(VIEW_INTERNAL_CLOCK)]} {
  lassign $::env(VIEW_INTERNAL_CLOCK) source_instance source_pin clock_pin
  set block [ord::get_db_block]
  set iterm [[$block findInst $source_instance] findITerm $source_pin]
  set net [$iterm getNet]
  $iterm disconnect
  set bterm [odb::dbBTerm_create $net $clock_pin]
  $bterm setIoType INPUT
  $bterm setSigType CLOCK

  set source [open $spef]
  set text [read $source]
  close $source
  if {![regexp -line "^\\*(\\d+) $source_instance\$" $text -> index]} {
    error "$spef does not name $source_instance"
  }
  set driver "*I *$index:$source_pin O *D [[[$block findInst $source_instance] getMaster] getName]"
  if {[string first $driver $text] < 0} {
    error "$spef has no driver $driver"
  }
  set text [string map [list $driver "*P $clock_pin I" "*$index:$source_pin " "$clock_pin "] $text]
  set spef $::env(REPORTS)/views.spef
  set target [open $spef w]
  puts -nonewline $target $text
  close $target
}

# the port drivers name one library and would count into every arc, so the view's constraints leave them out
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set sdc $::env(REPORTS)/views.sdc
set target [open $sdc w]
set lines [lsearch -all -inline -not [split $text \n] {set_driving_cell*}]
if {[info exists ::env(VIEW_INTERNAL_CLOCK)]} {
  set lines [lmap line $lines {string map [list "get_pins $source_instance/$source_pin" "get_ports $clock_pin"] $line}]
}
puts $target [join $lines \n]
close $target
# parasitics before the constraints, which pick the register at the mean arrival, and again after their loads
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW)

set source [open $::env(VIEW)]
set text [read $source]
close $source

# an asynchronous input is bounded inside the level without clock latency, which the view's setup arcs
# would count against a clock all the same, so the view keeps none on it
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      return $index
    }
  }
  error "group at $start has no end"
}
if {[info exists ::env(VIEW_ASYNC_INPUTS)]} {
  foreach port $::env(VIEW_ASYNC_INPUTS) {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
      error "the view has no pin $port"
    }
    while {[set arc [string first "timing()" $text $start]] >= 0 && $arc < [group_end $text $start]} {
      set text [string replace $text $arc [group_end $text $arc]]
    }
  }
}

if {[info exists ::env(VIEW_INTERNAL_CLOCK)]} {
  set start [string first "pin(\"$clock_pin\")" $text]
  set direction [string first "direction : input;" $text $start]
  if {$start < 0 || $direction < 0} {
    error "the view has no pin $clock_pin"
  }
  set text [string replace $text $direction [expr {$direction + 17}] "direction : internal;"]
}
set target [open $::env(VIEW) w]
puts -nonewline $target $text
close $target
