source $::env(PLATFORM_TCL)

set partition $::env(DESIGN_NAME)
set stage $::env(REPORT_STAGE)
set reports $::env(REPORTS_DIR)
set database [dict get {cts 4_cts.odb global_route 5_1_grt.odb final 6_final.odb} $stage]

# CORNERS
# Slow and fast, each with its own Liberty and, after routing, its own read of the extraction.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/$database

# PARASITICS
# After the tree, clock wires as the tree was built (M5), signal wires from the placement. After
# global routing, as estimated from the routes in that stage. After detailed routing, extracted.
source $::env(SET_RC_TCL)
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_1_grt_$corner.spef
    }
  }
  final {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $reports/final.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $reports/final.spef
    }
  }
}

# FUNCTIONAL MODE
# The sign-off SDC, with the tree built, so that port delays count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$partition.func.sdc

set summary [dict create partition $partition stage $stage]
foreach corner {slow fast} {
  dict set summary setup_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -max]]
  dict set summary setup_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -max]]
  dict set summary hold_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -min]]
  dict set summary hold_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -min]]
}

set paths [open $reports/${stage}_paths.rpt w]
foreach corner {slow fast} {
  foreach check {max min} {
    puts $paths "$corner $check"
    foreach path_end [find_timing_paths -corner $corner -path_delay $check -group_path_count 20 \
                        -endpoint_path_count 1 -sort_by_slack] {
      set points [get_property $path_end points]
      puts $paths [format "  %-8.1f %-60s %s" [get_property $path_end slack] \
        [get_full_name [get_property [lindex $points 0] pin]] \
        [get_full_name [get_property [lindex $points end] pin]]]
    }
  }
}
close $paths
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold.rpt

# CLOCK ARRIVALS
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Arrival at every register's clock pin, midway between early and late. The spread is the largest
# difference between two registers, the macros' clock pins counted apart. The SDC drives the
# clock pin with a station's buffer, whose delay grows with the pin's load (2 ps into one BUFx4f,
# 21 ps into two BUFx12f and their wire), so arrivals count from the first buffers' inputs, as
# the insertion delay in the top's budget does.
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set first_inputs {}
foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend first_inputs [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  }
}
foreach corner {slow fast} {
  set pin_arrival [tcl::mathfunc::min {*}[lmap arrival $first_inputs {
    expr {[dict get $arrival core_clk $corner] * 1e12}
  }]]
  dict set summary clock_pin_${corner}_ps [format %.1f $pin_arrival]
  set times {}
  dict for {pin corners} $registers {
    lappend times [expr {[dict get $corners $corner] * 1e12 - $pin_arrival}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set summary latency_mean_${corner}_ps [format %.1f $mean]
  dict set summary latency_min_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$times]]
  dict set summary latency_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$times]]
  dict set summary skew_${corner}_ps [format %.1f \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

  set macro_times {}
  foreach pin [macro_clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    if {[dict exists $arrival core_clk $corner]} {
      lappend macro_times [expr {[dict get $arrival core_clk $corner] * 1e12 - $pin_arrival}]
    }
  }
  if {[llength $macro_times]} {
    dict set summary macro_clock_${corner}_ps [format "%.1f to %.1f" \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
}
dict set summary registers [dict size $registers]

# Every clock gate's branch should have a tree of its own: count the gates whose output drives
# registers with no buffer between.
set gates 0
set untreed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr untreed
      break
    }
  }
}
dict set summary clock_gates "$gates, $untreed of them without a tree"

# ROUTING
# The global router's final overflow and the detailed router's last count of violations, from
# the stages' logs.
proc last_line {log pattern} {
  set found ""
  set file [open $::env(LOG_DIR)/$log]
  foreach line [split [read $file] "\n"] {
    if {[regexp $pattern $line]} {
      set found $line
    }
  }
  close $file
  return $found
}
if {$stage in {global_route final}} {
  set line [last_line 5_1_grt.log {^Total\s.*/}]
  dict set summary overflow [string trim [lindex [split $line /] end]]
}
# The top's ECO routes again, and its router's count is then the last one.
if {$stage eq "final"} {
  set log 5_2_route.log
  if {[file exists $::env(LOG_DIR)/5_2_route_eco.log]} {
    set log 5_2_route_eco.log
  }
  set line [last_line $log {Number of violations}]
  regexp {(\d+)\.?\s*$} $line -> violations
  dict set summary router_violations $violations
}

# CELLS AND AREA
# Hold buffers are the resizer's hold* instances, clock cells the tree's clkbuf*, clkload* and
# the root and macro buffers.
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set all_area 0.0
set hold 0
set hold_area 0.0
set clock_cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isFiller] || [string match TAPCELL* $name] || [string match FILLER* $name] \
        || [string match DECAP* $name]} {
    continue
  }
  set all_area [expr {$all_area + $area}]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {^(clkbuf|clkload|clock_delay)} [$inst getName]]} {
    incr clock_cells
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
dict set summary cells $cells
dict set summary cell_area_um2 [format %.1f $cell_area]
dict set summary hold_buffers $hold
dict set summary hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
dict set summary clock_cells $clock_cells
dict set summary slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
dict set summary utilization_pct [format %.1f [expr {100.0 * $all_area / $core_area}]]

set file [open $reports/${stage}_summary.txt w]
dict for {label value} $summary {
  puts $file [format "%-24s %s" $label $value]
}
close $file
