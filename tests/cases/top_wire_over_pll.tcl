# a signal wire on M4 straight across the PLL, from its west halo to its east halo
set pll_box [[$block findInst u_pll] getBBox]
set net [odb::dbNet_create $block damaged_over_pll]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M4] ROUTED
set y [expr {([$pll_box yMin] + [$pll_box yMax]) / 2}]
$encoder addPoint [expr {[$pll_box xMin] - 2000}] $y
$encoder addPoint [expr {[$pll_box xMax] + 2000}] $y
$encoder end
