source flow/common/open.tcl
source flow/top/common.tcl

# spine: between the two partition columns and their keep-outs
set halo $::env(PARTITION_HALO)
lassign [box_of [instance u_sched_1]] - - spine_x0 -
lassign [box_of [instance u_sched_5]] spine_x1 - - -
set spine_x0 [expr {$spine_x0 + $halo}]
set spine_x1 [expr {$spine_x1 - $halo}]
lassign [box_of [instance u_pll]] - pll_y0 - pll_y1
set below_pll [expr {$pll_y0 - $::env(PLL_HALO)}]
set above_pll [expr {$pll_y1 + $::env(PLL_HALO)}]
set matcher_top [expr {$above_pll + $::env(MATCHER_HEIGHT)}]

proc region {name box pattern} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {units $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name $count {*}$box]
}

# bus station 1 in the south half of the spine, station 2 in the north half above the matcher,
# the matcher one bump row north of the PLL; the stations stay near the PLL rather than at the bus
# pins, so the core tree stays short and its registers close to the partitions' own
set depth $::env(STATION_DEPTH)
region station_south [list $spine_x0 [expr {$below_pll - $depth}] $spine_x1 $below_pll] {u_bus_station_south.*}
region station_north [list $spine_x0 $matcher_top $spine_x1 [expr {$matcher_top + $depth}]] {u_bus_station_north.*}
region matcher [list $spine_x0 $above_pll $spine_x1 $matcher_top] {u_matcher.*}

# the clock mux stands just north of the PLL's clock output, outside its halo, so the root of the core
# tree starts at the PLL and the test clock takes the long way from its pin
set clock_out [[instance u_pll] findITerm clk_out]
set pin_x [microns [expr {([[$clock_out getBBox] xMin] + [[$clock_out getBBox] xMax]) / 2}]]
set mux_y [expr {$above_pll + $row_height}]
foreach {name offset} {u_clock_mux.u_mux 0.0 u_clock_mux.u_select -1.08} {
  set inst [instance $name]
  foreach row [$block getRows] {
    set row_y [microns [[$row getBBox] yMin]]
    if {$row_y >= $mux_y - 1e-6 && $row_y < $mux_y + $row_height - 1e-6} {
      set x [expr {[snap [expr {$pin_x + $offset}] $site_width] + fmod([microns [[$row getBBox] xMin]], $site_width)}]
      $inst setOrient [$row getOrient]
      $inst setLocation [units $x] [units $row_y]
      $inst setPlacementStatus FIRM
      puts [format "%s at %.3f %.3f %s" $name $x $row_y [$row getOrient]]
      break
    }
  }
}

# a buffer at every port, then the spine logic
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

report_stage
write_stage
