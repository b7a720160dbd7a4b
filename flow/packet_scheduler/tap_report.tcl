set corner $::env(TAP_CORNER)
set names {slow "SS, 0.63 V, 100 C" fast "FF, 0.77 V, 0 C"}

# FLOPS IN PLACE
# Run by sta on the hand-off package and the kit alone: every level's netlist and extraction and
# the top's SDC, so each partition's tree is timed from the slew that its tap sees. One line per
# level and one for the read and write clock pins of every register file: count, earliest, mean
# and latest arrival midway between early and late, latest late arrival, earliest and latest pin.
if {[info exists ::env(TAP_PACKAGE)]} {
  set package $::env(TAP_PACKAGE)
  set label [dict get {slow SS fast FF} $corner]
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs [concat \
    [glob $kit/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_${label}_nldm_211120.lib.gz] \
    [glob $kit/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_${label}_nldm_220122.lib.gz] \
    [glob $kit/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${label}_nldm_220123.lib] \
    [glob $kit/fakeregfile_*.lib]]
  foreach lib $libs {
    read_liberty $lib
  }
  foreach netlist [glob $package/*.v] {
    read_verilog $netlist
  }
  link_design packet_scheduler

  # The top's extraction goes first. A partition's read extends the top's network of each net
  # that ends on the partition's pins, and a later read of the top would replace it.
  read_spef $package/packet_scheduler.$label.spef
  set partitions {}
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
      lappend partitions [get_full_name $cell]
      read_spef -path [get_full_name $cell] $package/[get_property $cell ref_name].$label.spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $package/packet_scheduler.func.$label.sdc
  worst_slack -max
  worst_slack -min

  proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  # Clock gates are no sinks, and the register files are listed apart from the flops.
  set groups [dict create]
  proc add_pin {group pin} {
    upvar groups groups
    set early [arrival $pin min]
    set late [arrival $pin max]
    dict lappend groups $group [list [expr {($early + $late) / 2}] $late [get_full_name $pin]]
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} {
      continue
    } elseif {[lindex [split $name /] 0] in $partitions} {
      add_pin [lindex [split $name /] 0] $pin
    } else {
      add_pin top $pin
    }
  }

  # all_registers finds a register file by its read clock alone, so the write clock would be
  # missed. Every pin that the macro's Liberty marks as a clock is taken instead.
  foreach file [get_cells -hierarchical -quiet -filter {ref_name =~ fakeregfile_*}] {
    set clocks {}
    foreach port [get_lib_pins -quiet -of_objects [get_lib_cells -of_objects $file] -filter is_clock] {
      lappend clocks [get_property $port name]
    }
    foreach pin [get_pins -quiet -of_objects $file] {
      if {[get_property $pin lib_pin_name] in $clocks} {
        add_pin register_files $pin
      }
    }
  }

  set summary [open $::env(TAP_FLOPS) w]
  foreach group [concat top [lsort $partitions] register_files] {
    if {![dict exists $groups $group]} {
      error "no clock pin found in $group"
    }
    set pins [lsort -real -index 0 [dict get $groups $group]]
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [lindex $pin 0]}]
    }
    puts $summary [format "%s %d %.1f %.1f %.1f %.1f %s %s" $group [llength $pins] \
      [lindex $pins 0 0] [expr {$total / [llength $pins]}] [lindex $pins end 0] \
      [lindex [lsort -real -index 1 $pins] end 1] [lindex $pins 0 2] [lindex $pins end 2]]
  }
  close $summary
  exit
}

# ONE CORNER
source $::env(PLATFORM_TCL)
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

# FLOPS
# In place from the package session when make hands its summary over. Else each partition's
# flops are counted from its tap and its own latency range, which was measured with an ideal edge
# at its pin and holds the register files' read clock pins but not their write clock pins, so the
# figures are estimates.
set in_place [expr {[info exists ::env(TAP_FLOPS)] && $::env(TAP_FLOPS) ne ""}]
set flops [dict create]
if {$in_place} {
  set file [open $::env(TAP_FLOPS)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 8} {
      error "$::env(TAP_FLOPS): no flop summary in '$line'"
    }
    dict set flops [lindex $line 0] [lrange $line 1 end]
  }
  close $file
}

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
if {$in_place} {
  puts $report "Flops timed in place: every level's netlist and extraction from the hand-off package"
} else {
  puts $report "Flops estimated: each partition's tap plus its own latency range"
}
puts $report ""
puts $report [format "%-20s %8s %8s %7s %8s %8s %8s %8s  %s" \
  partition "tap ps" "slew ps" flops "min ps" "mean ps" "max ps" "late ps" "flops from"]
set taps {}
set estimates {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/core_clk]
  set arrival [arrival $pin]
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  lappend taps $arrival
  if {$in_place} {
    if {![dict exists $flops [$inst getName]]} {
      error "$::env(TAP_FLOPS) has no flops of [$inst getName]"
    }
    lassign [dict get $flops [$inst getName]] count low mean high late
    set late [format %.1f $late]
    set source "in place"
  } else {
    set own [own_latency [$master getName] $corner]
    set count [dict get $own registers]
    set low [expr {$arrival + [dict get $own min_ps]}]
    set mean [expr {$arrival + [dict get $own mean_ps]}]
    set high [expr {$arrival + [dict get $own max_ps]}]
    set late "-"
    set source "tap + own, [dict get $own source] ([dict get $own clock] clock)"
    lappend estimates $low $high
  }
  puts $report [format "%-20s %8.1f %8.1f %7d %8.1f %8.1f %8.1f %8s  %s" \
    [$inst getName] $arrival $slew $count $low $mean $high $late $source]
}
set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
puts $report ""
puts $report [format "tap spread %.1f ps (target 25 ps)" $spread]

# TOP FLOPS AND SUBSYSTEM
# Insertion counts the late arrival, and skew the arrivals midway between early and late, as
# flat timing does. Both run over every flop and every register-file clock pin, and the lines
# before them give the flops and the register files apart.
proc extremes {summaries} {
  lassign [lindex $summaries 0] pins first mean last latest first_pin last_pin
  set count 0
  foreach summary $summaries {
    lassign $summary pins low mean high late earliest_pin latest_pin
    incr count $pins
    if {$low < $first} {
      lassign [list $low $earliest_pin] first first_pin
    }
    if {$high > $last} {
      lassign [list $high $latest_pin] last last_pin
    }
    set latest [expr {max($latest, $late)}]
  }
  return [list $count $first $last $latest $first_pin $last_pin]
}

if {$in_place} {
  lassign [dict get $flops top] count low mean high
  puts $report [format "top flops %d: %.1f to %.1f ps, mean %.1f ps" $count $low $high $mean]
  set flop_summaries [dict values [dict remove $flops register_files]]
  set file_summaries [list [dict get $flops register_files]]
  lassign [extremes $flop_summaries] count first last latest
  puts $report [format "flops %d: %.1f to %.1f ps, spread %.1f ps, latest late arrival %.1f ps" \
    $count $first $last [expr {$last - $first}] $latest]
  lassign [extremes $file_summaries] count first last latest
  puts $report [format "register-file clock pins %d: %.1f to %.1f ps, spread %.1f ps, latest late arrival %.1f ps" \
    $count $first $last [expr {$last - $first}] $latest]
  lassign [extremes [concat $flop_summaries $file_summaries]] count first last latest first_pin last_pin
  puts $report [format "insertion to any flop or register file %.1f ps, late arrival (limit 595 ps)" $latest]
  puts $report [format "skew across the subsystem %.1f ps, every flop and register-file clock pin (limit 100 ps)" \
    [expr {$last - $first}]]
  puts $report [format "earliest clock pin %.1f ps, %s" $first $first_pin]
  puts $report [format "latest clock pin %.1f ps, %s" $last $last_pin]
} else {
  set top_times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend top_times [expr {[dict get $corners $corner] * 1e12}]
  }
  set top_min [tcl::mathfunc::min {*}$top_times]
  set top_max [tcl::mathfunc::max {*}$top_times]
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  puts $report [format "top flops %d: %.1f to %.1f ps, mean %.1f ps" [llength $top_times] \
    $top_min $top_max $top_mean]
  lappend estimates $top_min $top_max
  set high [tcl::mathfunc::max {*}$estimates]
  puts $report [format "insertion to any flop or register file estimated at %.1f ps midway (limit 595 ps)" $high]
  puts $report [format "skew across the subsystem estimated at %.1f ps (limit 100 ps)" \
    [expr {$high - [tcl::mathfunc::min {*}$estimates]}]]
}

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
