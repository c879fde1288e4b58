# the queue-state memory turned so that its pins face the descriptor memory's back
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set state $inst
  }
}

# a cell moved next to that memory, inside its halo
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$state getBBox]
    $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 1000}]
    break
  }
}

# one scan flop taken off its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
