source $::env(COMMON_DIR)/procs.tcl

lassign [die_box] die_x1 die_y1 die_x2 die_y2
set height [expr {$die_y2 - $die_y1}]
set width [expr {$die_x2 - $die_x1}]

# WEST EDGE: TAG ENGINE
# The west edge faces the tag engine (port schedulers 0 and 2) or the vertical channel that
# brings lanes 1 and 3 in. The pins sit above the macro row, beside the insert pipeline.
constrain_pins {insert_valid insert_flow* insert_bucket*} left [expr {0.56 * $height}] [expr {0.76 * $height}]
constrain_pins {vtime_valid vtime_bucket*} left [expr {0.78 * $height}] [expr {0.94 * $height}]

# NORTH EDGE: MIDDLE CHANNEL
# Decisions leave toward the west decision FIFO, and credits and status come and go from the
# east strip, both by the middle channel.
constrain_pins {decision_valid decision_flow* decision_bucket* decision_free} top [expr {0.06 * $width}] [expr {0.44 * $width}]
constrain_pins {credit_valid credit_ready status_empty} top [expr {0.70 * $width}] [expr {0.94 * $width}]

# SOUTH EDGE: RESET AND SCAN
# East of the macro row, toward the south channel that carries reset and scan.
constrain_pins {rst_n scan_enable scan_in* scan_out*} bottom [expr {0.70 * $width}] [expr {0.94 * $width}]

# CLOCK
# The H-tree drops on M7 to an M6 pin at the centre, placed on an M6 track.
set clock_x [expr {($die_x1 + $die_x2) / 2}]
set clock_y [clock_pin_y [expr {($die_y1 + $die_y2) / 2}]]
place_pin -pin_name core_clk -layer M6 -location [list $clock_x $clock_y] -pin_size {0.48 0.16}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
