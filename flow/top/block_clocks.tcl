# The tree builder balances each partition's clock pin by the longest insertion delay of its view, which
# leaves the partitions' registers on average earlier than the spine's, and the grant ports' hold short.
# Each pin is delayed by buffers until it lies BLOCK_INSERTION before the spine registers' mean arrival at
# the slow corner.
set target_gap $::env(BLOCK_INSERTION)
set cell $::env(BLOCK_DELAY_BUFFER)
set block [ord::get_db_block]
lassign [list [[$block findInst u_pll] getBBox]] pll_box
set spine_x [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]

proc spine_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

set mean [spine_mean]
set added {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
  set term [$inst findITerm clk]
  set pin [get_pins [$inst getName]/clk]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [ord::microns_to_dbu [expr {$x < $spine_x ? 2.0 : -2.0}]]
  set before [get_property $pin arrival_max_rise]
  set count 0
  set last ""
  while {$count < 6} {
    set latency [get_property $pin arrival_max_rise]
    if {$mean - $target_gap - $latency < 10.0} break
    incr count
    set short [expr {$mean - $target_gap - $latency}]
    set location [list [ord::dbu_to_microns [expr {$x + $count * $step}]] [ord::dbu_to_microns $y]]
    set last [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay]
    lappend added $last
    estimate_parasitics -placement
  }
  # BLOCK_BALANCE nearest: a last buffer that leaves the pin further past the target than it was short of it
  # before comes out again
  if {$::env(BLOCK_BALANCE) eq "nearest" && $count > 0} {
    set over [expr {[get_property $pin arrival_max_rise] - ($mean - $target_gap)}]
    if {$over > $short} {
      remove_buffers [list $last]
      set added [lrange $added 0 end-1]
      incr count -1
      estimate_parasitics -placement
    }
  }
  puts [format "%s/clk: %.1f -> %.1f ps with %d buffers, spine mean %.1f ps" [$inst getName] $before \
    [get_property $pin arrival_max_rise] $count $mean]
}
if {[llength $added]} {
  set_dont_touch $added
}
