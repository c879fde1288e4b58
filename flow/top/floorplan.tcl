source flow/common/open.tcl
source flow/top/common.tcl

# outline from the data flow: port strip, west column, spine, east column, port strip across;
# four partition rows with channels between them and a strip of rows at the north and south edges
set partition [find_master input_scheduler]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set strip $::env(EDGE_STRIP)
set channel $::env(CHANNEL)
set width [expr {2 * $strip + 2 * $partition_width + $::env(SPINE_WIDTH)}]
set height [expr {2 * $strip + 4 * $partition_height + 3 * $channel}]
set die_width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
puts [format "outline: die %.3f x %.3f um (w:h %.3f), partition %.3f x %.3f um, spine %.1f um, channel %.1f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_width $partition_height \
  $::env(SPINE_WIDTH) $channel]

# the clock mux and the clock port's buffer are kit cells that the rtl places; repair keeps off them
set_dont_touch [get_cells {u_clock_mux.* u_clock_buffer.*}]

write_stage
