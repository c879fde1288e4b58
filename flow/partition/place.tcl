source flow/common/open.tcl

# a buffer at every port that switches, so the pins see one known load and drive
buffer_ports -inputs -outputs

# scan inputs stay unread until the chains are stitched on this placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage
write_stage
