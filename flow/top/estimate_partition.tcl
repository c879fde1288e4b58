# tclsh flow/top/estimate_partition.tcl OUT_FOLDER WIDTH HEIGHT
# Stands in for the input_scheduler abstract until the partition has its own.
# Its pin order and edges are those of the real partition, so the top's pins and wiring carry over.
lassign $argv folder width height
file mkdir $folder

set name input_scheduler
set track_offset 0.012
set track_pitch 0.048
set pin_width 0.024
set pin_length 0.2

proc snap {y} {
    global track_offset track_pitch
    return [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
}

# port edge, north to south: port 2k above port 2k+1
set west_pins {}
foreach port {0 1} {
    lappend west_pins "req_valid\[$port\]" "req_ready\[$port\]" "req_flush\[$port\]"
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend west_pins "req_data\[[expr {64 * $port + $bit}]\]"
    }
    lappend west_pins "grant_valid\[$port\]"
    for {set bit 0} {$bit < 48} {incr bit} {
        lappend west_pins "grant_data\[[expr {48 * $port + $bit}]\]"
    }
}

# spine edge, north to south, clock in the middle
set east_north {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend east_north "pll_settings\[$bit\]"
}
lappend east_north pll_settings_valid slot_start
for {set bit 0} {$bit < 4} {incr bit} {
    lappend east_north "weight_output\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend east_north "weight_value\[$bit\]"
}
set east_south {rst_n match_valid[0] match_valid[1]}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend east_south "match_output\[$bit\]"
}
lappend east_south test_mode scan_en
for {set bit 0} {$bit < 4} {incr bit} {
    lappend east_south "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set outputs {req_ready req_flush grant_valid grant_data weight_value pll_settings_valid pll_settings scan_out}
proc direction {pin} {
    global outputs
    regsub {\[.*} $pin {} base
    if {$base in $outputs} {
        return output
    }
    return input
}

# pin centres
set places {}
set west_pitch [expr {floor(($height - 4.0) / [llength $west_pins] / $track_pitch) * $track_pitch}]
set y [expr {$height - 2.0}]
foreach pin $west_pins {
    lappend places $pin west [snap $y]
    set y [expr {$y - $west_pitch}]
}
set east_pitch 0.96
set middle [expr {$height / 2.0}]
lappend places clk east [snap $middle]
set y [expr {$middle + 2 * $east_pitch}]
foreach pin [lreverse $east_north] {
    lappend places $pin east [snap $y]
    set y [expr {$y + $east_pitch}]
}
set y [expr {$middle - 2 * $east_pitch}]
foreach pin $east_south {
    lappend places $pin east [snap $y]
    set y [expr {$y - $east_pitch}]
}

foreach {pin edge y} $places {
    regsub {\[.*} $pin {} base
    incr widths($base)
}

# abstract
set lef [open $folder/$name.lef w]
puts $lef "# estimated abstract written by flow/top/estimate_partition.tcl"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $name 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach {pin edge y} $places {
    set x0 [expr {$edge eq "west" ? 0.0 : $width - $pin_length}]
    set use [expr {$pin eq "clk" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $pin\n    DIRECTION [string toupper [direction $pin]] ;\n    USE $use ;\n    PORT\n      LAYER M4 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 [expr {$y - $pin_width / 2}] [expr {$x0 + $pin_length}] [expr {$y + $pin_width / 2}]]
    puts $lef "    END\n  END $pin"
}
set strap_width 0.12
set strap_pitch 5.4
foreach {net use offset} {VDD POWER 1.0 VSS GROUND 3.7} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
    for {set x $offset} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
        set x [snap $x]
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - $strap_width / 2}] 0.5 [expr {$x + $strap_width / 2}] [expr {$height - 0.5}]]
    }
    puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
    puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef "  END\nEND $name\n\nEND LIBRARY"
close $lef

# timing view: registered pins behind the partition's own clock tree (about 150 ps)
foreach {corner volts temperature scale} {ss 0.63 100 1.0 tt 0.70 25 0.75 ff 0.77 0 0.6} {
    set lib [open $folder/${name}_$corner.lib w]
    puts $lib "/* estimated timing view written by flow/top/estimate_partition.tcl */"
    puts $lib "library (${name}_$corner) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  leakage_power_unit : \"1pW\" ;
  pulling_resistance_unit : \"1kohm\" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_voltage : $volts ;
  nom_temperature : $temperature ;
  voltage_map (VDD, $volts) ;
  voltage_map (VSS, 0) ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  lu_table_template (load) {
    variable_1 : total_output_net_capacitance ;
    index_1 (\"1, 5, 20, 50\") ;
  }
  cell ($name) {
    area : [format %.1f [expr {$width * $height}]] ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }"
    set delays [lmap load {1 5 20 50} {format %.1f [expr {$scale * (230 + 1.4 * $load)}]}]
    set slews [lmap load {1 5 20 50} {format %.1f [expr {$scale * (14 + 2.6 * $load)}]}]
    foreach {base width} [array get widths] {
        if {$width > 1} {
            puts $lib "    type (${base}_bus) {\n      base_type : array ;\n      data_type : bit ;\n      bit_width : $width ;"
            puts $lib "      bit_from : [expr {$width - 1}] ;\n      bit_to : 0 ;\n      downto : true ;\n    }"
            puts $lib "    bus ($base) \{\n      bus_type : ${base}_bus ;"
        } else {
            puts $lib "    pin ($base) \{"
        }
        puts $lib "      direction : [direction $base] ;\n      related_power_pin : VDD ;\n      related_ground_pin : VSS ;"
        if {$base eq "clk"} {
            puts $lib "      clock : true ;\n      capacitance : 2.0 ;"
        } elseif {[direction $base] eq "input"} {
            puts $lib "      capacitance : 0.8 ;"
            foreach {type value} [list setup_rising [expr {$scale * -90}] hold_rising [expr {$scale * 150}]] {
                puts $lib "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
                puts $lib "        rise_constraint (scalar) { values (\"[format %.1f $value]\") ; }"
                puts $lib "        fall_constraint (scalar) { values (\"[format %.1f $value]\") ; }\n      }"
            }
        } else {
            puts $lib "      max_capacitance : 60 ;"
            puts $lib "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
            foreach table {cell_rise cell_fall} {
                puts $lib "        $table (load) { values (\"[join $delays {, }]\") ; }"
            }
            foreach table {rise_transition fall_transition} {
                puts $lib "        $table (load) { values (\"[join $slews {, }]\") ; }"
            }
            puts $lib "      }"
        }
        puts $lib "    \}"
    }
    puts $lib "  }\n}"
    close $lib
}
