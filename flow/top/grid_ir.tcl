# Static drop of VDD, VSS and VDD_PLL on the top's grid stage, before placement: each partition copy draws the
# total of its own routed layout's power report (PARTITION_POWER), the PLL the specification's PLL_POWER_MW, fed
# at the bump map's feed points (1 um squares). The spine's own cells are not placed yet and are left out (about 10 mW of the block's
# 266 mW in revision B0); the report says so. Fails where a rail's drop is over its share of the supply.
# It also counts the sites of the grid stage's bump map (BUMP_MAP) against BUMP_SITES.
# Inputs: IN_DB (the grid stage), PARTITION_POWER (a power report), SOURCES (the grid stage's [power] fragment),
# BUMP_MAP, BUMP_SITES, PLL_POWER_MW, SUPPLY_VOLTS, IR_SHARE_PCT (VDD and VSS), IR_SHARE_PLL_PCT, IR_REPORT
define_corners typical
foreach lib [concat $::env(LIB_TYPICAL) $::env(MACRO_LIBS_TYPICAL)] {
  read_liberty -corner typical $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]

# the partition's total power, the last figure of the Total line of its report, in watts
set partition_watts ""
set channel [open $::env(PARTITION_POWER)]
foreach line [split [read $channel] \n] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set partition_watts $total
  }
}
close $channel
if {$partition_watts eq "" || ![string is double -strict $partition_watts] || $partition_watts <= 0} {
  error "no total power in $::env(PARTITION_POWER)"
}
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "input_scheduler"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts -corner typical
    incr copies
  }
}
if {$copies != 8} {
  error "expected eight partition copies, found $copies"
}
set_pdnsim_inst_power -inst u_pll -power [expr {$::env(PLL_POWER_MW) / 1000.0}] -corner typical
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

# feed points of each net from the fragment: ["M9", x, y] lines under sources.NET
set sources [dict create]
set channel [open $::env(SOURCES)]
set net ""
foreach line [split [read $channel] \n] {
  if {[regexp {^sources\.(\S+)\s*=} $line -> name]} {
    set net $name
  } elseif {$net ne "" && [regexp {\[\s*"(\w+)",\s*([-\d.]+),\s*([-\d.]+)\s*\]} $line -> layer x y]} {
    dict lappend sources $net [list $x $y]
  }
}
close $channel

# bump sites of the grid stage's bump map, which must number BUMP_SITES, two of them VDD_PLL
set channel [open $::env(BUMP_MAP)]
set sites [dict create]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  dict incr sites [lindex [split $line \t] 0]
}
close $channel
set site_count [tcl::mathop::+ {*}[dict values $sites]]
set site_text [join [lmap {net count} $sites {format "%s %d" $net $count}] ", "]
set sites_ok [expr {$site_count == $::env(BUMP_SITES) && [dict exists $sites VDD_PLL] && [dict get $sites VDD_PLL] == 2}]

set report [open $::env(IR_REPORT) w]
puts $report "# grid-stage static drop at TT: $copies partitions at [format %.2f [expr {$partition_watts * 1e3}]] mW each,\
  the PLL at $::env(PLL_POWER_MW) mW; $unplaced unplaced cells of the spine left out"
set failed [expr {!$sites_ok}]
puts $report [format "%s bumps: %d sites (%s), %d expected with two VDD_PLL" [expr {$sites_ok ? "pass" : "FAIL"}] \
  $site_count $site_text $::env(BUMP_SITES)]
foreach {net volts share} [list VDD $::env(SUPPLY_VOLTS) $::env(IR_SHARE_PCT) VSS 0.0 $::env(IR_SHARE_PCT) \
    VDD_PLL $::env(SUPPLY_VOLTS) $::env(IR_SHARE_PLL_PCT)] {
  if {![dict exists $sources $net]} {
    error "no feed points for $net in $::env(SOURCES)"
  }
  set file [file rootname $::env(IR_REPORT)].$net.vsrc
  set vsrc [open $file w]
  foreach point [dict get $sources $net] {
    puts $vsrc [format "%s, %s, 1.0, %s" {*}$point $volts]
  }
  close $vsrc
  utl::teeStringBegin
  analyze_power_grid -net $net -corner typical -vsrc $file
  set text [utl::teeStringEnd]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {Worstcase IR drop:\s+([-\d.eE+]+)\s*V} $line -> value]} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no worst-case drop for $net in the analysis output"
  }
  set pct [expr {100.0 * abs($worst) / $::env(SUPPLY_VOLTS)}]
  set verdict [expr {$pct <= $share ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  puts $report [format "%s drop/%s: %.2f%% (%.1f mV) of %.2f V, share %.2f%%, %d feed points" $verdict $net $pct \
    [expr {abs($worst) * 1e3}] $::env(SUPPLY_VOLTS) $share [llength [dict get $sources $net]]]
}
close $report
set channel [open $::env(IR_REPORT)]
puts [read $channel]
close $channel
if {$failed} {
  exit 1
}
