source /opt/signoff/sdc.tcl
source $::env(DESIGN_DIR)/clock_buffer.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PARTITION LATENCIES
# Each partition's view comes with the mean clock latency of its own flops at each corner, as
# make abstracts measured it on the partition's database.
proc partition_latency {master corner} {
  set path $::env(ABSTRACT_DIR)/${master}_$corner.clock
  if {![file exists $path]} {
    utl::error FLW 50 "$path is missing: make abstracts writes it with the views"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_ps\s+(\S+)} $text -> mean]} {
    utl::error FLW 51 "$path gives no mean latency"
  }
  return $mean
}

# The mean arrival at the slow corner at the partitions' flops: tap arrival plus the
# partition's own latency.
proc partition_flops_arrival {} {
  worst_slack -max
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/core_clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set tap [expr {[dict get $times core_clk slow] * 1e12}]
    set total [expr {$total + $tap + [partition_latency [$master getName] slow]}]
    incr count
  }
  return [expr {$total / $count}]
}

# CLOCK GATES
# Each gate joins the tree of the branch that it left, first on the net that feeds the leaf
# buffer nearest to it, raised by one level for each level of buffers below the gate beyond the
# first. It then moves to the net of that tree, among those that pass within 30 um of it, whose
# arrival best matches the mean of the branch's ungated flops less the gate's own latency (the
# gate and its tree, as measured in between).
proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The branch root (clock_branch_*) that a register's clock comes through, found by walking up
# the tree from its clock pin through buffers, inverters and clock gates.
proc branch_of {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_branch_* [$inst getName]]} {
      return [$inst getName]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Mean arrival at the slow corner of the top's flops on each branch.
proc branch_arrivals {} {
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    dict lappend times $branch [expr {[dict get $corners slow] * 1e12}]
  }
  return [dict map {branch values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

# Levels of buffers from a net down to the registers that it clocks.
proc depth_below {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^clkbuf} [$inst getName]]} {
      set depth [expr {max($depth, 1 + [depth_below [[$inst findITerm Y] getNet]])}]
    }
  }
  return $depth
}

# The leaf buffers of a net's tree: tree buffers whose output clocks registers.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^clkbuf} [[$iterm getInst] getName]]} {
      continue
    }
    set inst [$iterm getInst]
    set below [[$inst findITerm Y] getNet]
    if {[depth_below $below] == 0} {
      lappend leaves $inst
    } else {
      lappend leaves {*}[leaf_buffers $below]
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set by_branch [dict create]
foreach gate $::clock_gates {
  dict lappend by_branch [lindex $gate 1] [lindex $gate 0]
}
dict for {branch gates} $by_branch {
  set leaves [leaf_buffers [$block findNet $branch]]
  foreach iterm $gates {
    set gate [$iterm getInst]
    lassign [centre_of $gate] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [centre_of $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set feed [[$nearest findITerm A] getNet]
    set levels [depth_below [[$gate findITerm GCLK] getNet]]
    for {set level 1} {$level < $levels} {incr level} {
      set driver [[$feed getFirstOutput] getInst]
      if {![regexp {^clkbuf} [$driver getName]]} {
        break
      }
      set feed [[$driver findITerm A] getNet]
    }
    connect_pin [get_nets [$feed getName]] [get_pins [$gate getName]/CLK]
    utl::info FLW 57 [format "%s on %s, %d levels above its flops" [$gate getName] \
      [$feed getName] $levels]
  }
}

# Arrival of the rising edge at a pin at the slow corner, midway between early and late.
proc arrival_at {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times core_clk slow] * 1e12}]
}

# The clock gate on a register's clock path, or "" for an ungated register.
proc gate_of {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {[string match clock_* [$inst getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# The nets of a tree below a net, the net included.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^clkbuf} [$inst getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

estimate_parasitics -placement
worst_slack -max
set gated [dict create]
set ungated [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set gate [gate_of $iterm]
  set time [expr {[dict get $corners slow] * 1e12}]
  if {$gate eq ""} {
    dict lappend ungated [branch_of $iterm] $time
  } else {
    dict lappend gated $gate $time
  }
}
dict for {branch gates} $by_branch {
  set root [[[$block findNet $branch] getFirstOutput] getInst]
  set times [dict get $ungated [$root getName]]
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set nets {}
  foreach net [tree_nets [$block findNet $branch]] {
    set driver [$net getFirstOutput]
    lappend nets [list $net [arrival_at "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  }
  foreach iterm $gates {
    set gate [$iterm getInst]
    set times [dict get $gated [$gate getName]]
    set own [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [arrival_at [$gate getName]/CLK]}]
    set wanted [expr {$target - $own}]
    lassign [centre_of $gate] x y
    set best ""
    foreach candidate $nets {
      lassign $candidate net time
      set near 0
      foreach other [$net getITerms] {
        lassign [centre_of $other] ox oy
        if {abs($ox - $x) + abs($oy - $y) < [ord::microns_to_dbu 30.0]} {
          set near 1
          break
        }
      }
      if {$near && ($best eq "" || abs($time - $wanted) < abs([lindex $best 1] - $wanted))} {
        set best $candidate
      }
    }
    set current [[$gate findITerm CLK] getNet]
    lassign $best net time
    if {$net ne "" && $net ne $current} {
      disconnect_pin [get_nets [$current getName]] [get_pins [$gate getName]/CLK]
      connect_pin [get_nets [$net getName]] [get_pins [$gate getName]/CLK]
    }
    utl::info FLW 58 [format "%s: own latency %.1f ps, on %s at %.1f ps for %.1f ps" \
      [$gate getName] $own [[[$gate findITerm CLK] getNet] getName] $time $wanted]
  }
}

# The builder's trees for the gates alone now drive nothing, and go. The resizer removes them,
# since it keeps the parasitics in step. An empty list would make it remove every buffer.
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf} [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
        lappend dead [$inst getName]
      }
    }
  }
  if {![llength $dead]} {
    break
  }
  remove_buffers [get_cells $dead]
}

# The estimator must see the gates' new nets before the next buffer goes in (EST-0104).
estimate_parasitics -placement

# LONG LEAF NETS
# The partitions leave the builder only the channels and strips for its buffers, so a leaf
# buffer can stand far from some of its flops. Port 3's credit flops in the east strip hung on
# a leaf net of 151 um from the middle channel and reached 184 ps of slew at TT against 60 (run
# top16). Flops more than 40 um from their leaf buffer get a buffer of their own, one for each
# group of them within 30 um of its first member. The builder's own repair of long clock nets
# puts buffers (wire*) on the leaves: their nets count as leaves, and the buffers themselves are
# no flops. In run top22 such a buffer stood in the middle channel and drove port 3's credit
# flops in the east strip, 107 um away (64.2 ps of clock slew at TT), while the buffer took a
# leaf buffer of its own as if it were a far flop.
set far_limit [ord::microns_to_dbu 40.0]
set group_limit [ord::microns_to_dbu 30.0]
set leaf_cell BUFx6f_ASAP7_75t_L
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(clkbuf|clock_branch|clock_delay|wire)} [[$driver getInst] getName]]
      && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [centre_of $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^clock_|^clkbuf} [$inst getName]]
        || [string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [centre_of $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] - first_x first_y
    set group {}
    set rest {}
    foreach item $far {
      lassign $item iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_limit} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [ord::dbu_to_microns [expr {round($sum_x / [llength $group])}]]
    set y [ord::dbu_to_microns [expr {round($sum_y / [llength $group])}]]
    set name clock_leaf_$split
    set pins [lmap item $group {
      set iterm [lindex $item 0]
      get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }]
    clock_buffer $leaf_cell $name [list $x $y] -net [get_nets [$net getName]] \
      -load_pins [get_pins $pins]
    utl::info FLW 67 [format "%s at %.1f %.1f for %d flops of %s" $name $x $y [llength $group] \
      [$net getName]]
    incr split
  }
}
utl::info FLW 68 "$split leaf buffers for far flops"
estimate_parasitics -placement

# ROUTED ESTIMATE
# The placement estimate takes every clock wire at M5's resistance, but the H runs on M6 and M7,
# so it read the taps 25 to 33 ps later than global routing did, while the branches' own trees
# moved by less than 20 ps (run top12). One global route here, with the settings of the routing
# stage (the platform's adjustment, the top's layers), gives the error of each figure, and the
# balance below aims at the routed arrivals.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
source $::env(DESIGN_DIR)/clock_layers.tcl
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing
set routed_target [partition_flops_arrival]
set routed_arrivals [branch_arrivals]
foreach net [lsort -unique [lmap tap $::held_taps {lindex $tap 0}]] {
  [[ord::get_db_block] findNet $net] clearSpecial
}
estimate_parasitics -placement
set placed_target [partition_flops_arrival]
set placed_arrivals [branch_arrivals]
utl::info FLW 63 [format "partitions' flops at %.1f ps placed, %.1f ps routed" $placed_target \
  $routed_target]
dict for {branch time} $placed_arrivals {
  set error($branch) [expr {([dict get $routed_arrivals $branch] - $time) - ($routed_target - $placed_target)}]
  utl::info FLW 64 [format "%s: flops at %.1f ps placed, %.1f ps routed" $branch $time \
    [dict get $routed_arrivals $branch]]
}

# SIXTH BRANCH
# Each root of the branch gets delay buffers at its input, one at a time, until its flops arrive
# within half a buffer's delay of the partitions' flops, both as global routing would have them.
# A root whose flops arrive later than the partitions' is only reported.
set delay_cell BUFx4f_ASAP7_75t_L
set target $placed_target
set arrivals [branch_arrivals]
utl::info FLW 52 [format "partitions' flops at %.1f ps at SS" $target]
set added 0
foreach branch [lsort [dict keys $arrivals]] {
  if {$branch eq ""} {
    utl::error FLW 55 "some of the top's flops hang on no branch of the H-tree"
  }
  set inst [[ord::get_db_block] findInst $branch]
  set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set gap [expr {$target - [dict get $arrivals $branch] - $error($branch)}]
  utl::info FLW 56 [format "%s: flops %.1f ps earlier" $branch $gap]
  set step 0.0
  set count 0
  while {$gap > $step / 2.0 && $count < 20} {
    set name clock_delay_$added
    clock_buffer $delay_cell $name [list $x [expr {$y + 0.27 * ($count + 1)}]] \
      -load_pins [list $branch/A]
    estimate_parasitics -placement
    set before $gap
    set gap [expr {$target - [dict get [branch_arrivals] $branch] - $error($branch)}]
    set step [expr {$before - $gap}]
    incr added
    incr count
  }
  if {$gap < 0} {
    utl::warn FLW 53 [format "%s: flops %.1f ps later than the partitions'" $branch [expr {-$gap}]]
  }
  utl::info FLW 54 [format "%s: %d delay buffers, flops %.1f ps from the partitions'" \
    $branch $count $gap]
}

# PORT BUDGETS
# The budgets count from the mean arrival at the top's flops, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
