source $::env(COMMON_DIR)/procs.tcl

# TWO COLUMNS ON THE WEST SIDE
# Lane p owns band p of four, south to north, and its two flow-state macros stand side by side
# in that band: the outer one against the west edge, the inner one a channel further east. Both
# are MY, so all pins face east. The outer column's pins face the channel, and its wires cross
# the inner column on M5 and M6; the inner column's pins face the logic.
set channel $::env(MACRO_CHANNEL)
lassign [core_box] core_x1 core_y1 core_x2 core_y2

# The bottom macro is flush with the core's south edge, the top one within a row grid step of
# its north edge, and the gaps between bands are equal.
set height [macro_height [lindex [find_macros_by fakeregfile_128x64 *] 0]]
set gap [expr {($core_y2 - $core_y1 - 4 * $height) / 3}]
set bottoms {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend bottoms [snap_down [expr {$core_y1 + $lane * ($height + $gap)}] $::macro_grid_y]
}

for {set lane 0} {$lane < 4} {incr lane} {
  lassign [find_macros_by fakeregfile_128x64 [format $::env(LANE_MACROS) $lane]] outer inner
  set y [lindex $bottoms $lane]
  set top [expr {$y + $height}]
  place_fixed_macro $outer $core_x1 $y MY
  set channel_x1 [expr {$core_x1 + [macro_width $outer]}]
  set channel_x2 [snap_up [expr {$channel_x1 + $channel}] $::macro_grid_x]
  place_fixed_macro $inner $channel_x2 $y MY
  set inner_x2 [expr {$channel_x2 + [macro_width $inner]}]

  # The column channel carries only the outer macro's wires.
  place_blockage $channel_x1 $y $channel_x2 $top

  # The inner macro's pins face the logic: a soft strip keeps cells back from them.
  place_blockage $inner_x2 $y [expr {$inner_x2 + 3}] $top soft

  # The gap up to the next band is where the column channel opens: cells there would sit on the
  # wires that turn out of it.
  if {$lane < 3} {
    place_blockage $core_x1 $top $inner_x2 [lindex $bottoms [expr {$lane + 1}]] soft
  }
}
