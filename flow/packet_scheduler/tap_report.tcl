source $::env(PLATFORM_TCL)

set corner $::env(TAP_CORNER)
set names {slow "SS, 0.63 V, 100 C" fast "FF, 0.77 V, 0 C"}

# ONE CORNER
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# DATABASE
# The final database with its extraction once it exists, else the tree's with the clock wires
# estimated on M5 and the rest from the placement.
if {[file exists $::env(RESULTS_DIR)/6_final.odb] && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  set database 6_final.odb
  read_db $::env(RESULTS_DIR)/$database
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set parasitics "extracted"
} else {
  set database 4_cts.odb
  read_db $::env(RESULTS_DIR)/$database
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/packet_scheduler.func.sdc

# Arrival of the rising edge at a pin, midway between early and late with the SDC's derates, as
# sign-off counts a latency.
proc arrival {pin} {
  worst_slack -max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times core_clk $::corner] * 1e12}]
}

set block [ord::get_db_block]

# PARTITION LATENCIES
proc own_latency {master corner} {
  set path $::env(ABSTRACT_DIR)/${master}_$corner.clock
  set file [open $path]
  set text [read $file]
  close $file
  set values [dict create]
  foreach line [split $text "\n"] {
    if {[llength $line] == 2} {
      dict set values {*}$line
    }
  }
  return $values
}

# TAPS
set report [open $::env(TAP_OUT) w]
puts $report "Tap arrivals at [dict get $names $corner] ($corner), $database, parasitics $parasitics"
puts $report ""
puts $report [format "%-20s %10s %8s %10s %10s %10s %10s  %s" \
  partition "tap ps" "slew ps" "own min" "own mean" "own max" "flops max" "view from"]
set taps {}
set flop_times {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/core_clk]
  set arrival [arrival $pin]
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  set own [own_latency [$master getName] $corner]
  lappend taps $arrival
  lappend flop_times [expr {$arrival + [dict get $own min_ps]}] [expr {$arrival + [dict get $own max_ps]}]
  puts $report [format "%-20s %10.1f %8.1f %10.1f %10.1f %10.1f %10.1f  %s (%s clock)" \
    [$inst getName] $arrival $slew [dict get $own min_ps] [dict get $own mean_ps] \
    [dict get $own max_ps] [expr {$arrival + [dict get $own max_ps]}] [dict get $own source] \
    [dict get $own clock]]
}
set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
puts $report ""
puts $report [format "tap spread %.1f ps (target 25 ps)" $spread]

# TOP FLOPS
# The top's own flops on the sixth branch. The clock gates are no sinks.
set top_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  lappend top_times [expr {[dict get $corners $corner] * 1e12}]
}
set top_min [tcl::mathfunc::min {*}$top_times]
set top_max [tcl::mathfunc::max {*}$top_times]
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
puts $report [format "top flops %d: %.1f to %.1f ps, mean %.1f ps" [llength $top_times] \
  $top_min $top_max $top_mean]

# SUBSYSTEM
# Every flop, the partitions' from their tap and their own latency range.
lappend flop_times $top_min $top_max
set insertion [tcl::mathfunc::max {*}$flop_times]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$flop_times]}]
puts $report [format "insertion to any flop %.1f ps (limit 595 ps)" $insertion]
puts $report [format "skew across the subsystem %.1f ps (limit 100 ps)" $skew]

# H-TREE
# Buffers of the H and the distance from each to its farthest load.
puts $report ""
puts $report [format "%-18s %-22s %9s %9s %-16s %9s %10s" \
  buffer cell x y net "reach um" "out ps"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [$block getInsts]] {
  if {![regexp {^clock_(lead|root|bar|arm|branch|delay)} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [[$inst findITerm Y] getNet]
  set length 0
  foreach iterm [$net getITerms] {
    set load [$iterm getBBox]
    set distance [expr {abs(([$load xMin] + [$load xMax]) / 2 - $x) + abs(([$load yMin] + [$load yMax]) / 2 - $y)}]
    set length [expr {max($length, [ord::dbu_to_microns [expr {round($distance)}]])}]
  }
  set arrival [arrival [get_pins [$inst getName]/Y]]
  puts $report [format "%-18s %-22s %9.3f %9.3f %-16s %9.1f %10.1f" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] \
    [$net getName] $length $arrival]
}
puts $report ""
close $report
