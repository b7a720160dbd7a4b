source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_dr.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The flow's stage scripts each set the cells that repair must not use, and so must this one.
# Without it, run top21d's repair turned a wire repeater into an HB1xp67, whose 84 um net read
# 0.70 ns of slew, and release 1.0's top carried 27 HB4xp67 from this stage.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The last repair ran on the global router's estimate. On top18's routed database, extraction
# read one input path 10 ps short of setup and two scan links between copies of a clock gate
# 3.6 ps short of hold at FF, so the repair runs once more on the extraction, for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_dr.spef
write_spef $spef

# A net that the repair below creates or changes is not in the extraction, so the repair must
# estimate it. With only the extraction read, it took such nets to have no wire: in run top25 the
# slew repair put a BUFx2 on core_rst_n's 53 fF net to the credit inputs, which was left driving
# 44 fF, and the path went from +27.1 ps to -72.8 ps at SS. Placement estimates for every net
# first, which the extraction then replaces, give the repair an estimate for the nets it makes: in
# a trial on the same database that buffer became a BUFx16f and the path read +72.2 ps.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
proc connections {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wiring [dict create]
foreach net [$block getNets] {
  dict set wiring [$net getName] [connections $net]
}

global_route -start_incremental

# CLOCK TRIM
# Balancing the sixth branch's means on estimates leaves the flops nearest the root early once
# routed: in run top20 the bus stations in the middle channel arrived 48 ps before the partitions'
# mean at SS and port 0's decision FIFO 44 ps after it, which set the skew at 92.3 ps. On the
# extraction, each group of flops on one clock net that come more than early_limit before the
# partitions' mean gets delay buffers, as many as bring it within the limit while its latest flop
# stays within late_limit after that mean. The repair below then mends hold. The partitions' own
# mean latency counts their register files' clock pins, which come early, so it reads about 7 ps
# under flat timing's mean over their flops (run top20), and early_limit is that much tighter.
set early_limit 25.0
set late_limit 40.0
set buffer_delay 16.5                  ;# BUFx4f at SS, 15.4 to 17.9 ps in run top20's delay chains
set delay_cell BUFx4f_ASAP7_75t_L

source /opt/signoff/sdc.tcl
source $::env(DESIGN_DIR)/clock_buffer.tcl
proc arrival_at {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times core_clk slow] * 1e12}]
}

# The partitions' mean: each tap's arrival plus the partition's own mean latency, which make
# abstracts measured on the partition's database.
worst_slack -max
set partition_times {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {tag_engine port_scheduler}} {
    continue
  }
  set file [open $::env(ABSTRACT_DIR)/[$master getName]_slow.clock]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_ps\s+(\S+)} $text -> mean]} {
    utl::error FLW 72 "[$master getName]_slow.clock gives no mean latency"
  }
  lappend partition_times [expr {[arrival_at [get_pins [$inst getName]/core_clk]] + $mean}]
}
set partition_mean [expr {[tcl::mathop::+ {*}$partition_times] / [llength $partition_times]}]

# Flops far later than the partitions' mean move beside the driver that feeds their clock, before
# the trim and the repair below (late_flops.tcl). The top's own flops came up to 62 ps after that
# mean in runs top24 and top25, so the limit lies above them.
source $::env(DESIGN_DIR)/late_flops.tcl
set late_moved [move_late_flops $partition_mean 80.0]
utl::info FLW 79 "$late_moved late flops moved"

# The early flops of each clock net move onto a delay buffer of their own, so that no other
# flop on the net moves. A second buffer goes in front of the first where one is not enough.
# An edge register whose path from its port holds by less than hold_room stays where it is. Those
# inputs come from the ports with a hold budget of 0 ps, and in run top21a the trim moved port 1's
# event input registers, whose hold at FF fell to +0.7 ps after routing. Edge registers fed
# from the decision-ready ports need the later clock: left early in runs top21b and top21c, port 2's
# write pointer missed setup by 4.4 and 1.2 ps.
set hold_room 15.0
set edge_ports [get_ports {event*_valid event*_data[*] decision*_ready credit*_valid}]
set early [dict create]
set kept 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set time [expr {[dict get $corners slow] * 1e12}]
  if {$time >= $partition_mean - $early_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set paths [find_timing_paths -from $edge_ports -to [get_cells [[$iterm getInst] getName]] -path_delay min]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < $hold_room} {
    incr kept
    continue
  }
  dict lappend early [[$iterm getNet] getName] [list [get_full_name $pin] $time]
}
utl::info FLW 76 "$kept early edge registers kept where they are, holding by less than $hold_room ps"
set trimmed 0
dict for {name flops} $early {
  set times [lmap flop $flops {lindex $flop 1}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set wanted [expr {int(ceil(($partition_mean - $early_limit - $earliest) / $buffer_delay))}]
  set room [expr {int(floor(($partition_mean + $late_limit - $latest) / $buffer_delay))}]
  set count [expr {min($wanted, $room, 2)}]
  set pins [get_pins [lmap flop $flops {lindex $flop 0}]]
  set loads $pins
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
  for {set step 0} {$step < $count} {incr step} {
    set trim clock_trim_$trimmed
    clock_buffer $delay_cell $trim $location -net [get_nets $name] -load_pins $loads
    set loads [get_pins $trim/A]
    incr trimmed
  }
  utl::info FLW 74 [format "%s: %d flops %.1f to %.1f ps from the partitions' mean, %d delay buffers" \
    $name [llength $flops] [expr {$earliest - $partition_mean}] [expr {$latest - $partition_mean}] $count]
}
utl::info FLW 75 [format "partitions' mean %.1f ps at SS, %d delay buffers on early leaves" \
  $partition_mean $trimmed]

# Routing everything again after the repair moves slews, setup and hold. In run top21a a scan
# output net repaired at 10% margin read 2.8% over its slew limit afterwards, in run top21c the
# event inputs repaired to 8 ps of hold read -0.6 ps, and in run top21d port 2's write pointer,
# repaired to 10 ps of setup, read -3.8 ps. So the ECO repairs with wider margins than the flow.
repair_design -slew_margin 20 -cap_margin 20

# Setup is repaired with scan_enable held at 0, as sign-off's func mode holds it. Left free, it
# is data at the func period into every scan flop and clock gate, a path that no mode times: in
# run top25b the setup repair stopped on port scheduler 3's scan_enable pin at -13.8 ps and left
# core_rst_n to the credit inputs at -9.6 ps. Shift mode times that tree against 10 ns. Hold is
# repaired with it free again, so that the shift paths keep their hold repair.
set_case_analysis 0 [get_ports scan_enable]
repair_timing -setup -setup_margin 25
unset_case_analysis [get_ports scan_enable]

# PORT BUDGETS FOR HOLD
# The port budgets still count from the flop that was nearest the mean arrival after the tree.
# Read again, they count from the one nearest it on the trimmed tree and the extraction, as
# sign-off takes them. The inputs' hold is then repaired 30 ps deeper than the rest. Flat timing
# takes the ports from the flop nearest the mean of every flop in the subsystem, which in run
# top27 arrived 4.8 ps before the top's own at FF, and this repair's estimate of the nets it
# makes read up to 19 ps more hold than the extraction after routing: with 10 ps, scan_enable's
# path to port 0's credit counter still held -3.3 ps flat in shift mode (run top27b).
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
unset_input_delay $inputs
unset_output_delay [all_outputs]
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set_input_delay {*}$outside -min -30 $inputs
repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 4}]

# Cells that stand as before are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A net whose pins changed, or that sits on a cell that moved or changed, loses its wires.
set dirty 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $cells $name]
        || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set moved 1
      break
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $wiring $name] || [dict get $wiring $name] ne [connections $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr dirty
  }
}
global_route -end_incremental

# The router routes every net that has guides, over the wires already there. Kept beside the old
# wires, it started over on every net and met them as obstacles (278,959 violations at 60% of its
# first pass on top16, 168,823 at 30% on top18 with the other nets' guides cleared). So every
# signal wire goes and the router routes the whole block again from the updated guides.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 70 "$dirty nets changed by the repair, every signal net routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 71 "the ECO left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
