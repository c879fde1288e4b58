# one corner per session: with several loaded, every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set libraries [dict create ss {LIB_SLOW MACRO_LIBS_SLOW} tt {LIB_TYPICAL MACRO_LIBS_TYPICAL} ff {LIB_FAST MACRO_LIBS_FAST}]
lassign [dict get $libraries $corner] cells macros
foreach lib [concat $::env($cells) $::env($macros)] {
  read_liberty $lib
}
read_db $::env(IN_DB)

# the port drivers name one library and would count into every arc, so the view's constraints leave them out
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set sdc $::env(REPORTS)/views.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not [split $text \n] {set_driving_cell*}] \n]
close $target
# parasitics before the constraints, which pick the register at the mean arrival, and again after their loads
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)

write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW)
