source flow/common/open.tcl

# electrical repair builds the scan_en tree and the port buffers' fanout, then setup repair on placed wires
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_stage

source flow/common/checks.tcl
write_stage
