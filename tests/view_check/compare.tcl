# one level at one corner: the routed netlist first, then a wrapper around the level's timing view
set design $::env(VIEW_DESIGN)
set out $::env(VIEW_OUT)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
# the view goes in before the netlist, because the wrapper's instance links to whichever of the view and the
# netlist module of the same name was read first
read_liberty $::env(VIEW_MODEL)
set view_cells [get_lib_cells -quiet */$design]
if {[llength $view_cells] != 1} {
  error "expected one Liberty cell $design, found [llength $view_cells]"
}
set view_cell [get_full_name [lindex $view_cells 0]]

# routed level, read as the view session read it
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set mode [expr {[info exists ::mode] ? $::mode : "unknown"}]

proc value {pin property} {
  set value [get_property $pin $property]
  expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "-"}
}

# one row a port: arrival and slack for max and min, rise and fall, and the view's arcs on it
proc write_ports {side channel {arcs {}}} {
  # a full update first; a property read on an untimed design can come back empty for the first port
  worst_slack -max
  worst_slack -min
  foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin]} {
      set kind clock
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set kind constant
    } else {
      set kind data
    }
    set row [list $side $name [get_property $port direction] $kind]
    foreach property {arrival slack} {
      foreach bound {max min} {
        foreach edge {rise fall} {
          lappend row [value $pin ${property}_${bound}_$edge]
        }
      }
    }
    lappend row [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : ($side eq "model" ? 0 : "-")}]
    puts $channel [join $row \t]
  }
}

# paths from a data input straight to an output, which the comparison by port does not cover
proc write_through {side channel} {
  set inputs [all_inputs -no_clocks]
  if {![llength $inputs] || ![llength [all_outputs]]} return
  foreach end [find_timing_paths -from $inputs -to [all_outputs] -unconstrained -group_path_count 100 \
                 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $channel [join [list through $side $start $finish] \t]
  }
}

set figures [open $out/figures.tsv w]
puts $figures [join [list mode $mode] \t]
write_ports routed $figures
write_through routed $figures

# wrapper: the routed level's ports on one instance of the view. Instances that source a clock stand beside it
# unconnected, so the constraints read unchanged; their clocks then reach no pin of the view.
set widths [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [string map {bidirect inout} [get_property $port direction]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set msb [expr {[dict exists $widths $base] ? max($bit, [lindex [dict get $widths $base] 1]) : $bit}]
    dict set widths $base [list $direction $msb]
  } else {
    dict set widths $name [list $direction -1]
  }
}
set sources [dict create]
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    set cell [get_cells -of_objects $pin]
    dict set sources [get_full_name $cell] [get_property $cell ref_name]
  }
}
set wrapper [open $out/wrapper.v w]
puts $wrapper "module view_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  lassign $width direction msb
  puts $wrapper "  $direction [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
}
puts $wrapper "  $design u_model ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
dict for {instance cell} $sources {
  puts $wrapper "  $cell $instance ();"
}
puts $wrapper "endmodule"
close $wrapper

read_verilog $out/wrapper.v
link_design view_wrapper
set model [get_cells u_model]
if {![$model is_leaf] || [get_full_name [get_lib_cells -of_objects $model]] ne $view_cell} {
  error "u_model did not link to the view $view_cell"
}
# the constraints' guard against replacing a referenced input delay remembers the routed level's pins, and a
# pin of the wrapper can reuse one of their addresses
set ::clock_arrival::referenced {}
read_sdc [expr {[info exists ::env(VIEW_MODEL_SDC)] ? $::env(VIEW_MODEL_SDC) : $::env(VIEW_SDC)}]

# arcs of the view by port, and view pins that the routed level lacks
set arcs [dict create]
foreach edge [concat {*}[get_timing_edges -of_objects $model]] {
  foreach pin [list [$edge from_pin] [$edge to_pin]] {
    dict incr arcs [string range [get_full_name $pin] [string length u_model/] end]
  }
}
foreach pin [get_pins -of_objects $model] {
  set name [string range [get_full_name $pin] [string length u_model/] end]
  if {[get_property $pin direction] eq "internal"} continue
  if {[get_ports -quiet $name] eq ""} {
    puts $figures [join [list model_only $name] \t]
  }
}
write_ports model $figures $arcs
write_through model $figures
close $figures
puts "figures written: $out/figures.tsv"
