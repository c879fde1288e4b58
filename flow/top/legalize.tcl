source flow/common/open.tcl
source flow/top/common.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# threshold flavours, against the limit on the share of SLVT cells
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "cells $total, flavours: [join [lmap {flavour count} $counts {format {%s %d (%.1f%%)} $flavour $count [expr {100.0 * $count / $total}]}] {, }]"

report_stage
write_stage
