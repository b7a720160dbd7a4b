# ROUTED ECO: THRESHOLD SWAP, THE CHOICE
# Reads the router's database (5_route_dr.odb), extracts it, times it with the sign-off SDC at SS
# and FF, and chooses the RVT cells of every path at SS that holds by less than
# ECO_SETUP_TARGET_PS, to be moved to their LVT twins. An LVT cell has the RVT cell's footprint and
# pins, so the routing stands as it is and only the GDS is new. The list goes to route_eco.txt,
# and route_eco_apply.tcl makes the swap in a session of its own: extraction takes the wires'
# patches off the database, so this session's database is never written.
source $::env(PLATFORM_TCL)

set results $::env(RESULTS_DIR)
set list $results/route_eco.txt
file delete $list
set target $::env(ECO_SETUP_TARGET_PS)
set hold_floor $::env(ECO_HOLD_FLOOR_PS)
set rounds 8

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/5_route_dr.odb
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORTS_DIR)/route_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)

proc slacks {} {
  return [format "setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}
set hold_before [worst_slack -corner fast -min]
set hold_limit [expr {min($hold_before, $hold_floor)}]
utl::info FLW 80 "before the ECO: [slacks]"

# The LVT twin of an RVT cell, where the library has it and the flow may use it.
proc lvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin]} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Each round swaps the data-path cells of every path at SS that holds by less than the target,
# from the launching register's output to the capturing register.
set swapped {}
set skipped [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -corner slow -path_delay max -slack_max $target \
               -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set cells [dict create]
  foreach path_end $paths {
    foreach point [lrange [get_property $path_end points] 1 end] {
      # A port's pin has no cell.
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[lvt_twin $inst] ne "" && ![dict exists $skipped [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  if {![dict size $cells]} {
    break
  }
  # A swap that takes hold under its floor is undone. On the top's run top25b, the two hold
  # buffers on core_rst_n were among the cells of its slowest path, and moving them to LVT took
  # hold at FF from +5.5 to +3.3 ps.
  set kept 0
  dict for {name inst} $cells {
    set master [[$inst getMaster] getName]
    set twin [lvt_twin $inst]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    if {[worst_slack -corner fast -min] < $hold_limit} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      dict set skipped $name 1
      continue
    }
    lappend swapped "$name $twin"
    incr kept
  }
  utl::info FLW 81 "round $round: [llength $paths] paths under $target ps, $kept cells to LVT, [slacks]"
  if {!$kept} {
    break
  }
}

set setup [worst_slack -corner slow -max]
utl::info FLW 82 "after the ECO: [llength $swapped] cells swapped, [slacks]"

if {$setup < 0} {
  utl::error FLW 84 [format "the ECO left setup at %.1f ps at SS: swapping is not enough" $setup]
}
if {$setup < $target} {
  utl::warn FLW 85 [format "the ECO reached %.1f ps at SS, short of its target of %s ps" $setup $target]
}

set file [open $list w]
puts $file "# Cells to move from RVT to LVT in the routed ECO, and the slack after it ([slacks])."
foreach line $swapped {
  puts $file $line
}
close $file
