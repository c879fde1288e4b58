source flow/common/open.tcl

set block [ord::get_db_block]
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  $term getNet
}
proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $term connect $net
  }
  return $net
}

# drop the constant drivers that the rtl puts on the scan outputs, with their buffers
proc remove_constant_driver {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "[$net getName] is driven by [$inst getName] ($master), not by a constant"
    }
    $term disconnect
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set upstream [$input getNet]
      $input disconnect
      if {$upstream ne "NULL" && ![llength [lsearch -all -inline [lmap t [$upstream getITerms] {$t isInputSignal}] 1]]} {
        remove_constant_driver $upstream
      }
    }
    odb::dbInst_destroy $inst
  }
}

# chains in horizontal bands of equal count, south to north; each band is walked in strips a few rows high,
# snaking east and west, so that neighbours on a chain sit close
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set total [llength $flops]
set flops [lsort -integer -index 2 $flops]
set strip [ord::microns_to_dbu 5.4]
set log [open $::env(REPORTS)/scan_chains.txt w]
puts $log "chain\tposition\tinstance\tinverted"
for {set chain 0} {$chain < $count} {incr chain} {
  set first [expr {$chain * $total / $count}]
  set last [expr {($chain + 1) * $total / $count - 1}]
  set band [lrange $flops $first $last]
  set bottom [lindex $band 0 2]
  set order {}
  set strips [dict create]
  foreach entry $band {
    dict lappend strips [expr {([lindex $entry 2] - $bottom) / $strip}] $entry
  }
  set east 1
  foreach key [lsort -integer [dict keys $strips]] {
    set sorted [lsort -integer -index 1 [dict get $strips $key]]
    if {$east} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set east [expr {!$east}]
  }

  # scan_in, then each QN into the next SI; a chain of odd length gets an inverter before scan_out,
  # since every stage of the kit's scan flop inverts
  set port [expr {$first_port + $chain}]
  set net [port_net scan_in\[$port\]]
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    puts $log "$port\t$position\t[$inst getName]\t[expr {($position + 1) % 2}]"
    set net [output_net $inst QN]
    incr position
  }
  set out [port_net scan_out\[$port\]]
  remove_constant_driver $out
  set master [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_out_driver_$port]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $out
  $driver setLocation {*}[[lindex $order end 0] getLocation]
  $driver setPlacementStatus PLACED
  puts "scan chain $port: [llength $order] flops"
}
close $log
global_connect

estimate_parasitics -placement
report_stage
write_stage
