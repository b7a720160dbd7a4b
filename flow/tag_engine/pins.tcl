source $::env(COMMON_DIR)/procs.tcl

lassign [die_box] die_x1 die_y1 die_x2 die_y2
set height [expr {$die_y2 - $die_y1}]
set width [expr {$die_x2 - $die_x1}]
set band [expr {$height / 4}]

# WEST EDGE: EVENTS AND CONFIGURATION, BY LANE
# Lane p's inputs enter beside band p, where its macros and pipeline sit, and cross the macro
# columns on M5 and M6.
for {set lane 0} {$lane < 4} {incr lane} {
  set events [concat \
    [lane_slice event_valid 1 $lane] [lane_slice event_flow 8 $lane] \
    [lane_slice event_length 14 $lane] [lane_slice event_ready 1 $lane] \
    [lane_slice event_idle 1 $lane]]
  set config [concat \
    [lane_slice config_valid 1 $lane] [lane_slice config_flow 8 $lane] \
    [lane_slice config_weight 16 $lane] [lane_slice config_shift 5 $lane] \
    [lane_slice config_horizon 11 $lane] [lane_slice config_apply 1 $lane]]
  set base [expr {$lane * $band}]
  constrain_pins $events left [expr {$base + 0.08 * $band}] [expr {$base + 0.42 * $band}]
  constrain_pins $config left [expr {$base + 0.50 * $band}] [expr {$base + 0.92 * $band}]
}

# EAST EDGE: INSERTS AND VIRTUAL TIME
# The port schedulers' insert pins lie near the middle channel. Lanes 0 and 2 face port
# schedulers 0 and 2 across the vertical channel, just south and north of it; lanes 1 and 3
# turn into the middle channel toward port schedulers 1 and 3.
set middle [expr {$height / 2}]
foreach lane {0 1 3 2} from {-20.0 -10.5 1.5 11.0} {
  set pins [concat \
    [lane_slice insert_valid 1 $lane] [lane_slice insert_flow 8 $lane] \
    [lane_slice insert_bucket 12 $lane] [lane_slice vtime_valid 1 $lane] \
    [lane_slice vtime_bucket 12 $lane]]
  constrain_pins $pins right [expr {$middle + $from}] [expr {$middle + $from + 9.0}]
}

# SOUTH EDGE: RESET AND SCAN
# East of the macro columns, toward the south channel.
constrain_pins {rst_n scan_enable scan_in* scan_out*} bottom [expr {0.55 * $width}] [expr {0.90 * $width}]

# CLOCK
# The tag engine's clock comes on a matched arm along the middle channel, to an M6 pin on the
# east edge in that channel's line. The pin is as wide as the arm's wire and sits on an M6 track,
# which the top keeps on its own tracks, so the arm ends on it head on. A taller pin met from the
# side broke M6's rectangle rule at the top.
set clock_y [clock_pin_y $middle]
place_pin -pin_name core_clk -layer M6 -location [list $die_x2 $clock_y] -pin_size {0.48 0.032} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
