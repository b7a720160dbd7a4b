source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_dr.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The last repair ran on the global router's estimate. On top18's routed database, extraction
# read one input path 10 ps short of setup and two scan links between copies of a clock gate
# 3.6 ps short of hold at FF, so the repair runs once more on the extraction, for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_dr.spef
write_spef $spef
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
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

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
