source flow/common/open.tcl
source flow/top/common.tcl

set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set strip $::env(EDGE_STRIP)
set channel $::env(CHANNEL)

# partitions: u_sched_0 to 3 down the west column, u_sched_4 to 7 down the east column mirrored,
# so both columns face their port edge and the spine alike
set partition [find_master input_scheduler]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
for {set row 0} {$row < 4} {incr row} {
  set y [snap [expr {$die_height - $strip - $partition_height - $row * ($partition_height + $channel)}] $track]
  set west [snap $strip $track]
  set east [snap [expr {$die_width - $strip - $partition_width}] $track]
  place_macro -macro_name u_sched_$row -location [list $west $y] -orientation R0 -exact
  place_macro -macro_name u_sched_[expr {$row + 4}] -location [list $east $y] -orientation MY -exact
}
foreach index {0 1 2 3 4 5 6 7} {
  [instance u_sched_$index] setPlacementStatus FIRM
}

# PLL at the die centre, its pins on M5 tracks
set pll [instance u_pll]
set pll_width [microns [[$pll getMaster] getWidth]]
set pll_height [microns [[$pll getMaster] getHeight]]
set pll_x [snap [expr {($die_width - $pll_width) / 2}] $track]
set pll_y [snap [expr {($die_height - $pll_height) / 2}] $track]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM

# the PLL keeps every cell out of its halo, and no top signal crosses it below M8; on the
# pin layer the blockage stops short of the north and south edges, where the pins are reached
set halo $::env(PLL_HALO)
set halo_box [list [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] \
  [expr {$pll_x + $pll_width + $halo}] [expr {$pll_y + $pll_height + $halo}]]
odb::dbBox_create $pll [units $halo] [units $halo] [units $halo] [units $halo]
odb::dbBlockage_create $block {*}[lmap value $halo_box {units $value}]
set pin_reach 0.3
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set inset [expr {$layer eq "M5" ? $pin_reach : 0.0}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [units $pll_x] [units [expr {$pll_y + $inset}]] \
    [units [expr {$pll_x + $pll_width}]] [units [expr {$pll_y + $pll_height - $inset}]]
}

# rows: a narrow keep-out for pin access along the partitions, the full halo at the PLL
set tap [find_master $::env(TAP_CELL)]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master [$tap getName] -endcap_master [$tap getName] \
  -halo_width_x $::env(PARTITION_HALO) -halo_width_y $::env(PARTITION_HALO)

puts [format "PLL at %.3f %.3f, centre %.3f %.3f" $pll_x $pll_y {*}[centre_of $pll]]
foreach index {0 1 2 3 4 5 6 7} {
  set inst [instance u_sched_$index]
  puts [format "u_sched_%d at %.3f %.3f %s" $index {*}[lrange [box_of $inst] 0 1] [$inst getOrient]]
}

write_stage
