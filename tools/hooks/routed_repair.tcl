# the router's own repair on extracted parasitics, which routes again what it changes
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# its repair routes again, so the wiring is checked after it
if {[check_wiring] > 0} {
  error "wiring faults after the routed repair"
}
