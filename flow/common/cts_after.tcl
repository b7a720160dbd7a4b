source $::env(COMMON_DIR)/procs.tcl
set block [ord::get_db_block]

# MACRO CLOCKS
# Each register file gets a buffer of its own, of the leaf buffers' size, fed from the net that
# feeds the leaf buffer nearest its clock pins. Its clock then arrives as deep in the tree as the
# flops' clock does. A macro's two clock pins load 50 fF, too much to hang on a leaf net.
set leaves [ungated_leaf_buffers]
set macros [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend macros [$iterm getInst] $iterm
}
set count 0
dict for {macro pins} $macros {
  lassign [iterm_center [lindex $pins 0]] x y
  set leaf [nearest_inst $leaves $x $y]
  set feed [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  utl::info FLW 911 "[$macro getName] clocked by [$buffer getName] from [$feed getName]"
  incr count
}

# CONSTRAINTS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which only the built tree
# gives, so the flow SDC is read again (SDC_FILE is unset by now).
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
estimate_parasitics -placement
set latency [mean_clock_arrival core_clk slow]
utl::info FLW 912 [format "mean clock arrival at SS %.1f ps" $latency]

# ROOT DELAY
# Both partitions are built to one insertion delay, the mean clock arrival at the flops at SS.
# A partition whose tree is shorter than CLOCK_TARGET_PS gets buffers at its root until it is
# within 10 ps of it. The port delays follow, since they count from a register's clock pin.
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
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delays
    estimate_parasitics -placement
    set latency [mean_clock_arrival core_clk slow]
    utl::info FLW 913 [format "%d root buffers, mean clock arrival at SS %.1f ps" $delays $latency]
  }
  detailed_placement
}

# REPAIR
# Setup and hold at the slow and fast corners, with the hold margin, then legal placement.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
