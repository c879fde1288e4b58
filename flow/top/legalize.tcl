source flow/common/open.tcl
source flow/top/common.tcl

# electrical repair, with the fanout bound that gives scan_en its buffer tree and test_mode, which case
# analysis holds in every mode, its buffers
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design {*}$::env(CASE_PORT_REPAIR)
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

source flow/common/checks.tcl
write_stage
