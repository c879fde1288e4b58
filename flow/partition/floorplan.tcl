source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}
proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}
proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}
proc macros_of {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc signal_pins {inst} {
  llength [lsearch -all -inline -not [lmap term [[$inst getMaster] getMTerms] {$term getSigType}] {POWER GROUND}]]
}

proc cut_rows_across {left right bottom} {
  set left [ord::microns_to_dbu $left]
  set right [ord::microns_to_dbu $right]
  set bottom [ord::microns_to_dbu $bottom]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set start [$box xMin]
    set end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set before [expr {($left - $start) / $step}]
    if {$before > 0} {
      odb::dbRow_create $::block ${name}_west $site $start $y $orient HORIZONTAL $before $step
    }
    set from [expr {$start + int(ceil(($right - $start) / double($step))) * $step}]
    set after [expr {($end - $from) / $step}]
    if {$after > 0} {
      odb::dbRow_create $::block ${name}_east $site $from $y $orient HORIZONTAL $after $step
    }
  }
}

# grids
set site_width 0.054
set row_height 0.27
set track 0.048
set tap [find_master TAPCELL_ASAP7_75t_R]
set tap_area [master_area $tap]

# area: cells with their scan twins, as they stand after the swap, and the memories
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set cell_area [expr {$cell_area + [master_area [find_master SDFHx${drive}_ASAP7_75t_$vt]]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# macro row along the north edge, west to east: the descriptor memories facing each other across one channel,
# the queue state beside them facing a second channel with the column of register files; a channel is wide
# enough for the pins on both sides to leave on M3 and M5
set descriptors [macros_of fakeram_256x64]
set state [macros_of fakeram7_256x32]
set registers [macros_of fakeregfile_32x46]
set row [list \
  [list [lrange $descriptors 0 0] MY {}] \
  [list [lrange $descriptors 1 1] R0 $descriptors] \
  [list $state MY {}] \
  [list $registers R0 [concat $state $registers]]]
set row_width 0.0
set tallest 0.0
set slot 0
foreach entry $row {
  lassign $entry column orient facing
  set pins 0
  foreach inst $facing {
    incr pins [signal_pins $inst]
  }
  set channel [expr {ceil($pins / double($::env(CHANNEL_NETS_PER_UM)) / $site_width) * $site_width}]
  dict set channels $slot $channel
  set column_height 0.0
  foreach inst $column {
    set column_height [expr {$column_height + [microns [[$inst getMaster] getHeight]]}]
  }
  set row_width [expr {$row_width + $channel + [microns [[[lindex $column 0] getMaster] getWidth]]}]
  set tallest [expr {max($tallest, $column_height)}]
  incr slot
}

# the port edge takes the request and grant pins below the descriptor memory that stands on it
set port_pins [llength [get_ports {req_* grant_*}]]
set pin_pitch [expr {2 * $track}]

# outline: cells, taps and macros fill the utilization target at the planned aspect, widened for the macro row
# and made taller for the port pins if needed; the first tap count is a guess that the second pass replaces
set halo $::env(MACRO_HALO)
set lanes $::env(ROW_MIN_WIDTH)
set margin_x [expr {16 * $site_width}]
set margin_y [expr {4 * $row_height}]
set descriptor_height [microns [[[lindex $descriptors 0] getMaster] getHeight]]
set taps 0

# the target holds for the routed partition: repair, hold cells and the clock tree add to the synthesized cells
set cell_area [expr {$cell_area * $::env(CELL_GROWTH)}]
set least_width [expr {$row_width + $halo + $lanes}]
set least_height [expr {max($tallest + $halo + $lanes, $descriptor_height + $halo + 2 + $port_pins * $pin_pitch)}]
for {set pass 0} {$pass < 2} {incr pass} {
  set area [expr {($cell_area + $macro_area + $taps * $tap_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set width [expr {sqrt($area * $::env(ASPECT_WIDTH) / double($::env(ASPECT_HEIGHT)))}]
  set width [expr {max($width, $least_width)}]
  set height [expr {max($area / $width, $least_height)}]
  set rows [expr {int($height / $row_height)}]
  set taps [expr {$rows * (ceil($width / $::env(TAP_DISTANCE)) + 4)}]
}

# the die width steps by 0.432 um, a whole number of sites and M5 tracks, and the core by rows; where the area
# sets a side it is rounded down, so that utilization lands at or just above the target rather than below it
set width_steps [expr {max(floor(($width + 2 * $margin_x) / 0.432), ceil(($least_width + 2 * $margin_x) / 0.432))}]
set die_width [expr {$width_steps * 0.432}]
set core_rows [expr {round(max(floor($height / $row_height), ceil($least_height / $row_height)))}]
set die_height [expr {$core_rows * $row_height + 2 * $margin_y}]

# a build that must drop into an existing floorplan takes that outline as it is
if {[info exists ::env(DIE_SIZE)] && [llength $::env(DIE_SIZE)] == 2} {
  lassign $::env(DIE_SIZE) die_width die_height
}
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.1f%% (cells %.1f, macros %.1f, taps %.1f um2)" \
  $die_width $die_height [expr {$die_width - 2 * $margin_x}] [expr {$die_height - 2 * $margin_y}] \
  [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / (($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y))}] \
  $cell_area $macro_area [expr {$taps * $tap_area}]]

# macros flush with the north and west core edges, pins on M4 tracks; columns stack down from the north edge
lassign $core core_left core_bottom core_right core_top
set x $core_left
set slot 0
foreach entry $row {
  lassign $entry column orient facing
  set channel [dict get $channels $slot]
  if {$channel > 0} {
    # no rows in a pin channel beside the macros
    set depth [expr {min($descriptor_height, [microns [[[lindex $column 0] getMaster] getHeight]] * [llength $column])}]
    cut_rows_across $x [expr {$x + $channel}] [expr {$core_top - $depth - $halo}]
    set x [expr {$x + $channel}]
  }
  set top $core_top
  foreach inst $column {
    set height [microns [[$inst getMaster] getHeight]]
    set y [snap [expr {$top - $height}] $track]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set top $y
  }
  set x [expr {$x + [microns [[[lindex $column 0] getMaster] getWidth]]}]
  incr slot
}

# rows keep the halo, and no piece narrower than a tap span stays beside a macro
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master [$tap getName] -endcap_master [$tap getName] \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $lanes

source flow/partition/pins.tcl
source flow/partition/pdn.tcl

report_cells
write_stage
