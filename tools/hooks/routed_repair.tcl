# the router's own repair on extracted parasitics, which routes again what it changes
set hold_options [hold_repair_options]
if {[llength $hold_options]} {
  set hold_options [list -hold_args $hold_options]
}
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) {*}$hold_options \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# its repair routes again, so the wiring is checked after it
if {[check_wiring] > 0} {
  error "wiring faults after the routed repair"
}
