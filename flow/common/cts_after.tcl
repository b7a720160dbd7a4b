source $::env(COMMON_DIR)/procs.tcl
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# The clock is measured propagated from here on, with the SDC of the placement. The flow SDC is
# read again only at the end, so that its port delays count from the final mean arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ungated [clock_walk [clock_port_net]]

# MACRO CLOCKS
# Each register file gets a buffer of its own, of the leaf buffers' size, since a macro's two
# clock pins load 50 fF. It stands beside the leaf buffer nearest the pins among those at least
# one strap pitch (5.4 um) clear of every macro, and is fed from the net that feeds that leaf.
# Placed at the pins, or midway to a leaf, the buffers of a lane's two macros landed together at
# the west end of a row beside the tag engine's inner column, where the rail reaches its first
# strap 2.8 um away, and drew 1.02% of static drop there. Each buffer is then fed from the net up
# the tree that brings its macro's clock nearest the registers' mean arrival, since the register
# files count in the subsystem's skew like any flop. One tree level is 30 to 50 ps, so delay cells
# below finish the match.
set macro_buffers {}
set macros [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend macros [$iterm getInst] $iterm
}
set clear_leaves [lmap leaf [dict get $ungated leaves] {
  expr {[clear_of_macros $leaf 5.4] ? $leaf : [continue]}
}]
dict for {macro pins} $macros {
  lassign [iterm_center [lindex $pins 0]] x y
  set leaf [nearest_inst $clear_leaves $x $y]
  set count [llength $macro_buffers]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer
}

# The timer brings its arrivals up to date only for a query of its own, such as a worst slack.
proc macro_arrival {index} {
  worst_slack -max
  set times {}
  foreach pin [get_pins -of_objects [get_nets clknet_macro_$index] -filter direction==input] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend times [expr {[dict get $arrival core_clk slow] * 1e12}]
  }
  return [mean_of $times]
}

proc macro_delay {buffer index step} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set delay [odb::dbInst_create $block $cell clock_macro_delay_${index}_$step]
  set net [odb::dbNet_create $block clknet_macro_delay_${index}_$step]
  $net setSigType CLOCK
  [$delay findITerm A] connect [[$buffer findITerm A] getNet]
  [$delay findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

if {[llength $macro_buffers]} {
  estimate_parasitics -placement
  set registers [dict values [register_arrivals slow]]
  set registers_mean [mean_of $registers]
  set registers_first [tcl::mathfunc::min {*}$registers]
  utl::info FLW 923 [format "registers at SS from %.1f ps, mean %.1f ps" $registers_first $registers_mean]
  set index 0
  foreach buffer $macro_buffers {
    set arrival [macro_arrival $index]
    set best $arrival
    set best_net [[$buffer findITerm A] getNet]
    while {$arrival > $registers_mean} {
      set driver [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer_or_inverter [$driver getInst]]} {
        break
      }
      [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      estimate_parasitics -placement
      set arrival [macro_arrival $index]
      if {abs($arrival - $registers_mean) < abs($best - $registers_mean)} {
        set best $arrival
        set best_net [[$buffer findITerm A] getNet]
      }
    }
    if {[[$buffer findITerm A] getNet] ne $best_net} {
      [$buffer findITerm A] connect $best_net
      estimate_parasitics -placement
    }
    utl::info FLW 924 [format "[$buffer getName]: macro clock at SS %.1f ps" $best]
    incr index
  }
}

# UNGATED REGISTERS
# The tree builder delays the ungated registers by a chain of buffers at their root, to meet the
# branches behind the clock gates, and can overshoot, the more so once the macro buffers load the
# ungated tree. Its delay buffers are taken out one at a time while the ungated registers arrive
# more than 8 ps (half a buffer) after the gated ones.
proc ungated_lead {sinks} {
  set arrivals [register_arrivals slow]
  set early {}
  foreach inst $sinks {
    lappend early [dict get $arrivals [$inst getName]]
    dict unset arrivals [$inst getName]
  }
  if {![dict size $arrivals]} {
    return 0
  }
  return [expr {[mean_of $early] - [mean_of [dict values $arrivals]]}]
}

# A delay buffer on the clock port's net whose branch holds no clock gate.
proc ungated_delay_buffer {} {
  foreach iterm [[clock_port_net] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match delaybuf* [$inst getName]]
        && ![llength [dict get [clock_walk [[$inst findITerm Y] getNet]] gates]]} {
      return $inst
    }
  }
  return ""
}

set lead [ungated_lead [dict get $ungated sinks]]
utl::info FLW 921 [format "ungated registers arrive %.1f ps after the gated ones at SS" $lead]
while {$lead > 8 && [set delay [ungated_delay_buffer]] ne ""} {
  remove_clock_buffer $delay
  estimate_parasitics -placement
  set lead [ungated_lead [dict get $ungated sinks]]
  utl::info FLW 922 [format "one delay buffer less, ungated registers %.1f ps after" $lead]
}

# MACRO CLOCK DELAY
# Shortening the ungated branch above brings the register files forward with it, since their
# buffers hang on that branch. Each macro that now lies ahead of the registers' mean gets delay
# cells in front of its buffer while that brings it nearer the mean, and always while it lies ahead
# of the earliest register.
if {[llength $macro_buffers]} {
  estimate_parasitics -placement
  set registers [dict values [register_arrivals slow]]
  set registers_mean [mean_of $registers]
  set registers_first [tcl::mathfunc::min {*}$registers]
  utl::info FLW 927 [format "registers at SS from %.1f ps, mean %.1f ps" $registers_first $registers_mean]
  set index 0
  foreach buffer $macro_buffers {
    set arrival [macro_arrival $index]
    set step 0
    while {$arrival < $registers_mean && $step < 6} {
      set delay [macro_delay $buffer $index $step]
      estimate_parasitics -placement
      set later [macro_arrival $index]
      if {$arrival >= $registers_first && abs($later - $registers_mean) >= abs($arrival - $registers_mean)} {
        remove_clock_buffer $delay
        estimate_parasitics -placement
        break
      }
      set arrival $later
      incr step
    }
    utl::info FLW 928 [format "[$buffer getName]: %d delay cells, macro clock at SS %.1f ps" $step $arrival]
    incr index
  }
}

# ROOT DELAY
# Both partitions are built to one insertion delay, the mean clock arrival at the flops at SS. A
# partition whose tree is shorter than CLOCK_TARGET_PS gets buffers at its root until it is
# within 10 ps of it.
set latency [mean_of [dict values [register_arrivals slow]]]
utl::info FLW 925 [format "mean clock arrival at SS %.1f ps" $latency]
if {[info exists ::env(CLOCK_TARGET_PS)] && $::env(CLOCK_TARGET_PS) ne ""} {
  set clock_net [clock_port_net]
  set pin [[$block findBTerm core_clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set delays 0
  while {$::env(CLOCK_TARGET_PS) - $latency > 10 && $delays < 20} {
    set buffer [odb::dbInst_create $block $cell clock_delay_$delays]
    set net [odb::dbNet_create $block clknet_delay_$delays]
    $net setSigType CLOCK
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm connect $net
    }
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delays
    estimate_parasitics -placement
    set latency [mean_of [dict values [register_arrivals slow]]]
    utl::info FLW 926 [format "%d root buffers, mean clock arrival at SS %.1f ps" $delays $latency]
  }
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which only the built tree
# gives, so the flow SDC is read again (SDC_FILE is unset by now).
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)

# REPAIR
# Setup and hold at the slow and fast corners, with both margins, then legal placement. The
# floorplan stage reads SETUP_SLACK_MARGIN too, so the setup margin is set here, in this stage's
# own session, and again before global routing.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
