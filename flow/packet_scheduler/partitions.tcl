source $::env(COMMON_DIR)/procs.tcl

lassign [die_box] die_x1 die_y1 die_x2 die_y2

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# CHANNELS
# Widths in um from the die edge or between partitions, derived in the Floorplan note.
set west_strip 14.04
set tag_channel 6.0
set column_channel 4.0
set middle_channel 11.952            ;# 11.976 once the mirrored north row snaps to its tracks
set array_south 3.456                ;# keeps the strips around the tag engine within 12
set widest_channel 12.0

lassign [size_of u_tag_engine] tag_width tag_height
lassign [size_of u_port_scheduler_0] port_width port_height

# PORT SCHEDULER ARRAY
# The north row is mirrored about the x axis, so that every port scheduler has its macro row on
# the outer edge and its logic and bus pins toward the middle channel.
set column_x [list [expr {$die_x1 + $west_strip + $tag_width + $tag_channel}]]
lappend column_x [expr {[lindex $column_x 0] + $port_width + $column_channel}]
set row_y [list [expr {$die_y1 + $array_south}]]
lappend row_y [expr {[lindex $row_y 0] + $port_height + $middle_channel}]
set row_orientation {R0 MX}

for {set port 0} {$port < 4} {incr port} {
  set column [expr {$port % 2}]
  set row [expr {$port / 2}]
  place_macro -macro_name u_port_scheduler_$port \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $row_orientation $row]
}

# TAG ENGINE
# Centred on the middle channel, where its clock pin and the lane 1 and lane 3 buses leave its
# east edge.
set middle_y [expr {[lindex $row_y 0] + $port_height + $middle_channel / 2.0}]
set tag_x [expr {$die_x1 + $west_strip}]
set tag_y [expr {$middle_y - $tag_height / 2.0}]

# The tag engine's y is kept to a multiple of 0.192 um, the common pitch of M4 (0.048) and M6
# (0.064) tracks, so that its M6 clock pin lies on one of the top's M6 tracks.
set track_step 0.192
set tag_y [expr {round($tag_y / $track_step) * $track_step}]
place_macro -macro_name u_tag_engine -location [list $tag_x $tag_y] -orientation R0

# Placement snaps each partition so that its pins sit on the top's tracks, so the checks below
# read the outlines back.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set outline([$inst getName]) [list \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    utl::info FLW 10 [format "%-20s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      {*}[lrange $outline([$inst getName]) 0 1]]
  }
}

# SCAN PINS
# Chain i of the tag engine leaves the top at scan_in[i] and scan_out[i], and chain j of port
# scheduler p at scan_in[4 + 2p + j] and scan_out[4 + 2p + j], each on the south edge below the
# partition's own pin. With all chains in the southwest corner, the north-east port scheduler's
# scan input took 470 ps of wire and buffers in the functional mode's 450 ps budget. The north
# row's pins stand 0.96 um east of the south row's, whose pins share their columns.
set chain_pins {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend chain_pins u_tag_engine $chain $chain 0.0
}
for {set port 0} {$port < 4} {incr port} {
  foreach chain {0 1} {
    lappend chain_pins u_port_scheduler_$port $chain [expr {4 + 2 * $port + $chain}] \
      [expr {$port < 2 ? 0.0 : 0.96}]
  }
}
foreach {partition chain index shift} $chain_pins {
  foreach pin {scan_in scan_out} {
    set box [[[$block findInst $partition] findITerm "$pin\[$chain\]"] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set name "$pin\[$index\]"
    place_pin -pin_name $name -layer M5 \
      -location [list [expr {round(($x + $shift - 0.012) / 0.048) * 0.048 + 0.012}] [expr {$die_y1 + 0.096}]] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    utl::info FLW 14 [format "%s at x = %.3f, below %s/%s\[%d\]" $name [expr {$x + $shift}] \
      $partition $pin $chain]
  }
}

# CHECKS
# Every partition lies inside the die, and no plain channel is wider than the limit. The
# strips at the west and east edges hold logic and are not held to it.
lassign $outline(u_tag_engine) tag_x1 tag_y1 tag_x2 tag_y2
lassign $outline(u_port_scheduler_0) south_x1 south_y1 south_x2 south_y2
lassign $outline(u_port_scheduler_3) north_x1 north_y1 north_x2 north_y2
set widths [list \
  "west strip" [expr {$tag_x1 - $die_x1}] 0 \
  "south channel" [expr {$tag_y1 - $die_y1}] 1 \
  "north strip" [expr {$die_y2 - $tag_y2}] 1 \
  "tag channel" [expr {$south_x1 - $tag_x2}] 1 \
  "column channel" [expr {$north_x1 - $south_x2}] 1 \
  "middle channel" [expr {$north_y1 - $south_y2}] 1 \
  "south of the array" [expr {$south_y1 - $die_y1}] 1 \
  "north of the array" [expr {$die_y2 - $north_y2}] 1 \
  "east strip" [expr {$die_x2 - $north_x2}] 0]
foreach {name width plain} $widths {
  utl::info FLW 11 [format "%-20s %6.3f um" $name $width]
  if {$width < 0} {
    utl::error FLW 12 "The partitions do not fit: the $name is [format %.3f $width] um."
  }
  if {$plain && $width > $widest_channel} {
    utl::error FLW 13 "The $name is [format %.3f $width] um, wider than $widest_channel um."
  }
}
