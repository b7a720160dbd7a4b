source $::env(COMMON_DIR)/procs.tcl

lassign [die_box] die_x1 die_y1 die_x2 die_y2
set die_height [expr {$die_y2 - $die_y1}]

# The nearest track of M4 (west and east edges) or M5 (south edge); both have a 0.048 um pitch
# from a 0.012 um offset.
proc on_track {value} {
  return [expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012}]
}

# A column of pins on M4 at the west or east edge, from the bottom up. The location is the pin's
# centre, half its length inside the edge.
proc place_column {names x bottom pitch} {
  set y $bottom
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [on_track $y]] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# WEST EDGE
# Each port takes a quarter of the edge, port 0 at the south end, in the queue manager's pin
# order. The pitch is 16 M4 tracks, or less if a quarter could not hold the 52 pins.
set band [expr {$die_height / 4.0}]
set west_pitch [expr {min(0.768, floor($band / 53.0 / 0.048) * 0.048)}]
for {set port 0} {$port < 4} {incr port} {
  set names [concat \
    event${port}_valid [bus event${port}_data 31] event${port}_ready \
    decision${port}_valid [bus decision${port}_data 15] decision${port}_ready]
  set span [expr {([llength $names] - 1) * $west_pitch}]
  set bottom [expr {$die_y1 + ($port + 0.5) * $band - $span / 2.0}]
  place_column $names [expr {$die_x1 + 0.096}] $bottom $west_pitch
}

# EAST EDGE
# Credits in port order, each pair at the middle of its quarter.
for {set port 0} {$port < 4} {incr port} {
  set bottom [expr {$die_y1 + ($port + 0.5) * $band}]
  place_column [list credit${port}_valid credit${port}_ready] [expr {$die_x2 - 0.096}] $bottom 0.768
}

# SOUTH EDGE
# The clock enters westmost, so its lead starts at the southwest corner. Reset and scan enable
# follow it eastward under the west strip. The chains are placed with the partitions
# (partitions.tcl), under the partitions' own scan pins.
set x [expr {$die_x1 + 1.2}]
foreach name {core_clk core_rst_n scan_enable} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] [expr {$die_y1 + 0.096}]] \
    -pin_size {0.024 0.192} \
    -force_to_die_boundary
  set x [expr {$x + 0.96}]
}
