source $::env(COMMON_DIR)/procs.tcl

# MACROS
# Bucket heads and tails (two 128x64 each) and the next pointers (one 64x64).
set heads [find_macros_by fakeregfile_128x64 $::env(HEAD_MACROS)]
set tails [find_macros_by fakeregfile_128x64 $::env(TAIL_MACROS)]
set next [find_macros_by fakeregfile_64x64 *]

# ROW ALONG THE SOUTH EDGE
# The macros stand flush with the south edge, west to east: the head pair, the tail pair and the
# next-pointer macro. Each pair faces its pins (MY east, R0 west) into a shared channel, the
# pairs' backs abut, and the next-pointer macro faces the logic to its east. The channel
# (MACRO_CHANNEL) is as wide as the M5 tracks that the pins leaving it need.
set channel $::env(MACRO_CHANNEL)
lassign [core_box] core_x1 core_y1 core_x2 core_y2

set x $core_x1
foreach pair [list $heads $tails] {
  lassign $pair west east
  place_fixed_macro $west $x $core_y1 MY
  set channel_x1 [expr {$x + [macro_width $west]}]
  set channel_x2 [snap_up [expr {$channel_x1 + $channel}] $::macro_grid_x]
  place_fixed_macro $east $channel_x2 $core_y1 R0

  # The channel is for the pins' wires only, and cells kept out of its mouth leave room for the
  # wires to turn north.
  set top [expr {$core_y1 + max([macro_height $west], [macro_height $east])}]
  place_blockage $channel_x1 $core_y1 $channel_x2 $top
  place_blockage [expr {$channel_x1 - 2}] $top [expr {$channel_x2 + 2}] [expr {$top + 4}] soft

  set x [expr {$channel_x2 + [macro_width $east]}]
}
place_fixed_macro $next $x $core_y1 MY
