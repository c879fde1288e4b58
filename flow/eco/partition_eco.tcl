source flow/common/open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# released state: each cell's master and place, each net's pins
set released_cells [dict create]
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [concat [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}] \
    [lmap term [$net getBTerms] {list port [$term getName]}]]
}
set released_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set released_pins [$net getName] [net_pins $net]
}

# wire estimates of the released layout for the repair below
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).released.spef
read_spef $::env(OUT).released.spef
read_constraints
read_spef $::env(OUT).released.spef
set before [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
puts [format "released: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" {*}$before]

# the router follows every change from here, so that only the nets whose pins change lose their wires
remove_fillers
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# the patch's commands
proc layout_name {name} {
  string map {\[ \\\[ \] \\\]} [string trimleft $name \\]
}
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}
set new_cells {}
proc eco_register {name master_name} {
  # the kit's scan flop of the same threshold, as the flow swaps every register
  regsub {^DFFHQNx1_} $master_name SDFHx1_ scan_master
  set inst [odb::dbInst_create $::block [master $scan_master] [layout_name $name]]
  lappend ::new_cells $inst
  lappend ::new_registers $inst
}
proc eco_gate {name master_name source} {
  lappend ::new_cells [odb::dbInst_create $::block [master $master_name] $name]
}
proc reference_net {kind args} {
  switch $kind {
    new {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $args 0]]
      }
    }
    net {
      # bits of a port's net keep their brackets plain
      set net [$::block findNet [layout_name [lindex $args 0]]]
      if {$net eq "NULL"} {
        set net [$::block findNet [string trimleft [lindex $args 0] \\]]
      }
    }
    output {
      set inst [$::block findInst [layout_name [lindex $args 0]]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $args 0] in the layout"
      }
      set net [[$inst findITerm [lindex $args 1]] getNet]
    }
    port {
      # past the port's input buffer, where the flow put one
      set net [[$::block findBTerm [lindex $args 0]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm Y] getNet]
      }
    }
    tie {
      set cell [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set inst [odb::dbInst_create $::block [master $cell] "eco1_tie[llength $::new_cells]"]
      lappend ::new_cells $inst
      set net [odb::dbNet_create $::block "eco1_tie_net[llength $::new_cells]"]
      [$inst findITerm [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
    }
  }
  if {$net eq "NULL"} {
    error "no net for $kind $args in the layout"
  }
  return $net
}
set rewired {}
proc eco_connect {name pin kind args} {
  set inst [$::block findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    lappend ::rewired "$name/$pin"
    $term disconnect
  }
  $term connect [reference_net $kind {*}$args]
}
set new_registers {}
source $::env(ECO_PATCH)
puts "patch: [llength $new_cells] cells added, [llength $rewired] pins of released cells rewired"

# the new registers take the scan enable of the request register of their port; their clock follows placement
foreach inst $new_registers {
  regexp {g_port\\\[(\d)\\\]} [$inst getName] -> port
  set reference [$block findInst "g_port\\\[$port\\\].u_intake.request_ready\$_DFF_P_"]
  [$inst findITerm SE] connect [[$reference findITerm SE] getNet]
}

# logic that drives nothing any more goes
set swept 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    # decap and other cells without an output stay
    set used 1
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set used 0
      break
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {!$used} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    odb::dbInst_destroy $inst
    incr swept
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "sweep: $swept cells that drove nothing removed"

# new cells start at the mean of the pins that they connect, new ones included once they have a place
proc pin_centre {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core [$block getCoreArea]
foreach round {1 2 3 4} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ([$cell getPlacementStatus] eq "NONE" && $round == 1)} continue
        if {[$cell getPlacementStatus] eq "NONE"} continue
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {max([$core xMin], min([$core xMax], int([tcl::mathop::+ {*}$xs] / [llength $xs])))}]
      set y [expr {max([$core yMin], min([$core yMax], int([tcl::mathop::+ {*}$ys] / [llength $ys])))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] connects to no placed cell"
  }
}

# only the new cells move: every released cell is held in place while they are legalized
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# clock of the new registers: a leaf buffer for each port, both fed by one small tap on the light net above
# the fanout buffer that drives the request registers' leaf. Two more leaf inputs on the fanout net itself
# made its 286 registers up to 8 ps later, and with them the mean arrival that the port budgets count from.
set tap_master BUFx4_ASAP7_75t_L
set leaf_master BUFx5_ASAP7_75t_R
set fanouts {}
foreach port {0 1} {
  set reference [$block findInst "g_port\\\[$port\\\].u_intake.request_ready\$_DFF_P_"]
  set leaf [[[$reference findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    error "the clock of [$reference getName] has no driver"
  }
  set fanout [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
  if {$fanout eq "NULL"} {
    error "the leaf buffer [[$leaf getInst] getName] has no driver"
  }
  lappend fanouts [$fanout getInst]
}
if {[llength [lsort -unique $fanouts]] != 1} {
  error "the request registers of both ports no longer share a fanout buffer"
}
set fanout [lindex $fanouts 0]

# the tap's input and the new wires beside the fanout net still leave those registers 2 to 3 ps late at SS,
# so the fanout buffer is sized up in place
set fanout_master BUFx10_ASAP7_75t_L
if {![$fanout swapMaster [master $fanout_master]]} {
  error "[$fanout getName] cannot take $fanout_master"
}

set tap [odb::dbInst_create $block [master $tap_master] eco1_clock_tap]
set tap_net [odb::dbNet_create $block eco1_clock_branch]
$tap_net setSigType CLOCK
[$tap findITerm A] connect [[$fanout findITerm A] getNet]
[$tap findITerm Y] connect $tap_net
$tap setLocation {*}[$fanout getLocation]
$tap setPlacementStatus PLACED
set clock_cells [list $tap]
lappend new_cells $tap

foreach port {0 1} {
  set buffer [odb::dbInst_create $block [master $leaf_master] "eco1_clock_leaf_$port"]
  set clock [odb::dbNet_create $block "eco1_clock_$port"]
  $clock setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $clock
  set xs {}
  set ys {}
  foreach inst $new_registers {
    if {![string match "g_port\\\[$port\\\]*" [string map {\\ ""} [$inst getName]]]} continue
    [$inst findITerm CLK] connect $clock
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  lappend clock_cells $buffer
  lappend new_cells $buffer
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "clock: $tap_master on [[[$tap findITerm A] getNet] getName] for two leaf buffers of $leaf_master,\
  [$fanout getName] now $fanout_master"

# scan: the new registers join the chain of the port 0 request register right after it, in a path from
# place to place, so the chain keeps its ends and, with an even count of inverting flops, its polarity
set anchor [$block findInst "g_port\\\[0\\\].u_intake.request_ready\$_DFF_P_"]
proc next_scan_input {net} {
  # through the buffers and inverters that shift repair put on the scan path
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found $term
      } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$term getMTerm] getName] eq "A"} {
        lappend stack [[[$term getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}
set successor [next_scan_input [[$anchor findITerm QN] getNet]]
if {[llength $successor] != 1} {
  error "the chain after [$anchor getName] reaches [llength $successor] scan inputs, not one"
}
set successor [lindex $successor 0]
set chain_net [$successor getNet]
$successor disconnect
set order {}
set left $new_registers
set here [pin_centre [$anchor findITerm QN]]
while {[llength $left]} {
  set best ""
  set distance 0
  foreach inst $left {
    lassign [pin_centre [$inst findITerm SI]] x y
    set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best eq "" || $d < $distance} {
      set best $inst
      set distance $d
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here [pin_centre [$best findITerm SI]]
}
set previous $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$successor connect $previous
puts "scan: [llength $order] registers after [$anchor getName], before [[$successor getInst] getName]"

# the chain table of the release with the new registers in their places
set released [open $::env(RELEASED_CHAINS)]
set table [open $::env(REPORTS)/scan_chains.txt w]
puts $table [gets $released]
set shift 0
set anchor_chain ""
while {[gets $released line] >= 0} {
  lassign [split $line \t] chain position name inverted
  if {$chain eq $anchor_chain} {
    set position [expr {$position + $shift}]
    set inverted [expr {($position + 1) % 2}]
  }
  puts $table [join [list $chain $position $name $inverted] \t]
  if {$name eq [$anchor getName]} {
    set anchor_chain $chain
    foreach inst $order {
      incr position
      incr shift
      puts $table [join [list $chain $position [$inst getName] [expr {($position + 1) % 2}]] \t]
    }
  }
}
close $released
close $table
if {$anchor_chain eq ""} {
  error "[$anchor getName] is not in the chain table of the release"
}

# wires stay on every net whose pins are as released; the repair of any path that the new logic misses is
# the next stage's
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc $::env(REPORTS)/[file tail $::env(OUT)].drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# what the round changed
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {![dict exists $released_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $released_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set report [open $::env(REPORTS)/[file tail $::env(OUT)].drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $added cells added, $swept removed, $resized resized, $moved moved, $rerouted nets rerouted, $violations routing violations"
if {$violations} {
  error "$violations routing violations after the ECO, see $::env(REPORTS)/[file tail $::env(OUT)].drc.rpt"
}
write_stage

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
read_constraints
read_spef $::env(OUT).spef
puts [format "eco: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner (released %.1f and %.1f)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] {*}$before]
report_stage
