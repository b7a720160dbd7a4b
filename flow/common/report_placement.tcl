source $::env(PLATFORM_TCL)

set partition $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# SLOW CORNER, FUNCTIONAL MODE
# The sign-off SDC, with scan_enable held low, 5% OCV, the macros' 10% and 35 ps of setup
# uncertainty. Clocks are ideal before the tree.
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/$partition.func.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# CONSTRAINTS
# check_setup lists unconstrained endpoints, unclocked registers and loops, and returns 1 when
# there are none.
set constrained [check_setup -verbose > $reports/placement_check_setup.rpt]

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/placement_worst_paths.rpt

# One line for a path: slack, logic levels, data delay, start and end. The launching register's
# output is not counted as a level.
proc path_line {path_end} {
  set points [get_property $path_end points]
  set outputs 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr outputs
    }
  }
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  return [format "%-8.1f %-6d %-8.1f %-60s %s" [get_property $path_end slack] \
    [expr {max(0, $outputs - 1)}] $delay $start $end]
}

set table [open $reports/placement_paths.rpt w]
puts $table [format "%-8s %-6s %-8s %-60s %s" slack levels delay start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts $table [path_line $path_end]
}

# The worst path of each class, so that one class can't hide another.
puts $table ""
set launch [all_registers -edge_triggered -clock_pins]
set capture [all_registers -edge_triggered -data_pins]
foreach {class from to} [list \
  "inputs to registers" [all_inputs -no_clocks] $capture \
  "registers to registers" $launch $capture \
  "registers to outputs" $launch [all_outputs]] {
  set worst [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $worst]} {
    puts $table "$class: [path_line [lindex $worst 0]]"
  }
}
close $table

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set flops 0
set gates 0
set slvt 0
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set all_area [expr {$all_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# The RTL that this run synthesized, as the synthesis key noted it.
set file [open $::env(WORK_HOME)/stamps/rtl.txt]
set rtl [string trim [read $file]]
close $file

# SUMMARY
set summary [open $reports/placement_summary.txt w]
foreach {label value} [list \
  partition $partition \
  rtl $rtl \
  check_setup [expr {$constrained ? "clean" : "see placement_check_setup.rpt"}] \
  wns_ps [format %.1f [worst_slack -max]] \
  tns_ps [format %.1f [total_negative_slack -max]] \
  hold_wns_ps [format %.1f [worst_slack -min]] \
  cells $cells \
  scan_flops $flops \
  clock_gates $gates \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
  cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.1f [expr {100.0 * $all_area / $core_area}]]] {
  puts $summary [format "%-16s %s" $label $value]
}
close $summary
