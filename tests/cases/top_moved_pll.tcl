# PLL moved 20 um east, bus bit 7 moved north by one track, request port 3 on the east edge
set pll [$block findInst u_pll]
lassign [$pll getLocation] x y
$pll setPlacementStatus PLACED
$pll setLocation [expr {$x + 20000}] $y
set bpin [lindex [[$block findBTerm {bus_out[7]}] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set left [expr {[$shape xMin] + 64}]
set right [expr {[$shape xMax] + 64}]
set bottom [$shape yMin]
set top [$shape yMax]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer $left $bottom $right $top
set bpin [lindex [[$block findBTerm {req_valid[3]}] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set die [[$block getDieArea] xMax]
set bottom [$shape yMin]
set top [$shape yMax]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer [expr {$die - $width}] $bottom $die $top
