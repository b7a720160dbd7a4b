source $::env(COMMON_DIR)/procs.tcl

# FIRST PLACEMENT
# The pins are placed with the floorplan, so the flow skips this placement; the chains need one
# to be ordered by location. The timing-driven placement that follows starts afresh.
if {![all_cells_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CHAIN ORDER
# The scan flops are split by x into SCAN_CHAINS regions of equal count, one chain each. Each
# chain runs north through the west half of its region in rows of about two microns, alternating
# in direction, and comes back south through the east half, so it starts and ends near the scan
# pins on the south edge.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set flops [lsort -real -index 1 $flops]
set chains $::env(SCAN_CHAINS)
set regions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  lappend regions [lrange $flops $first $last]
}

set strip 2.16
set chain 0
foreach region $regions {
  set region [lsort -real -index 1 $region]
  set middle [expr {[llength $region] / 2}]
  set order {}
  foreach side {north south} part [list [lrange $region 0 [expr {$middle - 1}]] [lrange $region $middle end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {int(floor($y / $strip))}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$side eq "north" ? "-increasing" : "-decreasing"}] $keyed]
    foreach item $keyed {
      lappend order [lindex $item 2]
    }
  }

  # STITCH
  # SDFH has only QN, so every link inverts; the shift test accounts for it.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The tie goes, and the last flop's output drives the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_drivers $tied

  utl::info FLW 912 "scan chain $chain: [llength $order] flops"
  incr chain
}
