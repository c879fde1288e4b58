# the constraints of one mode as the timer holds them on the final layout, with the reference pins of the
# port budgets resolved, for a reader without the sign-off command's procedures
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 3 $::env(SDC_OUT)
