# DROPS ONTO THE PORT SCHEDULERS' CLOCK PINS
# The nets that drive the clock pins in the middle of the port schedulers leave their special
# mark (clock_layers.tcl set it), and each gets guides of its own: the driver's stack to M7 in
# its own cell of the routing grid, M6 along the channel to the pin's column, an M7 column to each
# pin, and M6 at the pin for the via down through the obstruction's hole. Detailed routing
# follows these guides.

# PARASITICS OF THE ROUTES
# The routes stay in this session only, so their estimate is written out for the stage report,
# as the partitions do (5_1_grt_slow.spef and 5_1_grt_fast.spef). Global routing has not routed
# the drops, which have no parasitics there, so the report reads the port schedulers' taps a few
# ps early.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef

foreach net [lsort -unique [lmap tap $::held_taps {lindex $tap 0}]] {
  [[ord::get_db_block] findNet $net] clearSpecial
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# The cell of the routing grid around a point, as a box in database units.
proc grid_cell {x y} {
  upvar grid_x grid_x grid_y grid_y
  set x1 [lindex $grid_x 0]
  foreach value $grid_x {
    if {$value > $x} {
      set x2 $value
      break
    }
    set x1 $value
  }
  set y1 [lindex $grid_y 0]
  foreach value $grid_y {
    if {$value > $y} {
      set y2 $value
      break
    }
    set y1 $value
  }
  return [list $x1 $y1 $x2 $y2]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A guide on a layer, with the layer that it reaches by via (its own for a plain guide), as
# global routing writes them. A guide at a pin is marked as such.
proc add_guide {net layer via x1 y1 x2 y2 {term 0}} {
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
    [odb::new_Rect [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] \
       [expr {max($y1, $y2)}]] 0]
  $guide setIsConnectedToTerm $term
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set inside {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set pin [$iterm getBBox]
    if {[$pin xMin] > [$outline xMin] && [$pin xMax] < [$outline xMax]
        && [$pin yMin] > [$outline yMin] && [$pin yMax] < [$outline yMax]} {
      lappend inside $iterm
    }
  }
  if {![llength $inside] || $driver eq ""} {
    continue
  }
  if {[llength $inside] != [llength [$net getITerms]] - 1} {
    utl::error FLW 60 "[$net getName] drives other loads besides clock pins inside blocks"
  }

  $net clearGuides
  lassign [centre $driver] driver_x driver_y
  lassign [grid_cell $driver_x $driver_y] dx1 dy1 dx2 dy2
  add_guide $net M1 M2 $dx1 $dy1 $dx2 $dy2 1
  foreach {layer via} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7} {
    add_guide $net $layer $via $dx1 $dy1 $dx2 $dy2
  }
  foreach iterm $inside {
    lassign [centre $iterm] pin_x pin_y
    lassign [grid_cell $pin_x $pin_y] px1 py1 px2 py2
    add_guide $net M6 M6 [expr {min($dx1, $px1)}] $dy1 [expr {max($dx2, $px2)}] $dy2
    add_guide $net M7 M7 $px1 [expr {min($dy1, $py1)}] $px2 [expr {max($dy2, $py2)}]
    add_guide $net M6 M7 $px1 $py1 $px2 $py2 1
    utl::info FLW 61 [format "%s: M7 guide of %.1f um to %s" [$net getName] \
      [ord::dbu_to_microns [expr {abs($pin_y - $driver_y)}]] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
