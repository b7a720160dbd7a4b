source $::env(COMMON_DIR)/procs.tcl

set block [ord::get_db_block]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc outline {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# CHANNELS
# The rows between the partitions' halos and the core edge, as rectangles. Hooks run inside a
# procedure, so the list lives in the global namespace.
lassign [outline u_tag_engine] tag_x1 tag_y1 tag_x2 tag_y2
lassign [outline u_port_scheduler_0] south_x1 south_y1 south_x2 south_y2
lassign [outline u_port_scheduler_1] east_x1 - east_x2 -
lassign [outline u_port_scheduler_2] - north_y1 - north_y2
set array_x1 [expr {$tag_x2 + $halo_x}]
set array_x0 [expr {$south_x1 - $halo_x}]
set ::channels [list \
  "west strip" $core_x1 $core_y1 [expr {$tag_x1 - $halo_x}] $core_y2 \
  "south channel" $core_x1 $core_y1 $array_x0 [expr {$tag_y1 - $halo_y}] \
  "north strip" $core_x1 [expr {$tag_y2 + $halo_y}] $array_x0 $core_y2 \
  "tag channel" $array_x1 $core_y1 $array_x0 $core_y2 \
  "column channel" [expr {$south_x2 + $halo_x}] $core_y1 [expr {$east_x1 - $halo_x}] $core_y2 \
  "middle channel" $array_x1 [expr {$south_y2 + $halo_y}] $core_x2 [expr {$north_y1 - $halo_y}] \
  "south of the array" $array_x1 $core_y1 $core_x2 [expr {$south_y1 - $halo_y}] \
  "north of the array" $array_x1 [expr {$north_y2 + $halo_y}] $core_x2 $core_y2 \
  "east strip" [expr {$east_x2 + $halo_x}] $core_y1 $core_x2 $core_y2]

# ENDS
# Centre of a group of pins: {instance pin} for a partition pin, {{} port} for a top port.
proc centre {pins} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach {inst pin} $pins {
    if {$inst eq ""} {
      set box [[$block findBTerm $pin] getBBox]
    } else {
      set box [[[$block findInst $inst] findITerm $pin] getBBox]
    }
    set x [expr {$x + [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set y [expr {$y + [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  }
  set count [expr {[llength $pins] / 2}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Flops of one station, by instance name (the database escapes the brackets of the name).
proc station_flops {port kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "g_port\\\[$port\\\].u_${kind}_station.*" $name]
        && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# BOX
# The stations of one link (both directions between the same two ends) share a box for their
# flops at 40% density, at the point of a channel nearest the midpoint of the two ends and clear
# of the boxes before it. The box is squeezed to the channel's width where the channel is
# narrower.
set ::boxes {}

proc free_of_boxes {x1 y1 x2 y2} {
  foreach box $::boxes {
    lassign $box a1 b1 a2 b2
    if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
      return 0
    }
  }
  return 1
}

proc station_box {x y area} {
  set side [expr {max(3.0, sqrt($area / 0.4))}]
  set best {}
  foreach {name x1 y1 x2 y2} $::channels {
    set width [expr {min($side, $x2 - $x1)}]
    set height [expr {min($y2 - $y1, $side * $side / $width)}]
    if {$width <= 0 || $height <= 0} {
      continue
    }
    set lengthwise [expr {$x2 - $x1 > $y2 - $y1}]
    for {set step 0} {$step < 200} {incr step} {
      set offset [expr {($step % 2 ? -0.5 : 0.5) * (($step + 1) / 2)}]
      set px [expr {$x + ($lengthwise ? $offset : 0)}]
      set py [expr {$y + ($lengthwise ? 0 : $offset)}]
      set cx [expr {min(max($px, $x1 + $width / 2), $x2 - $width / 2)}]
      set cy [expr {min(max($py, $y1 + $height / 2), $y2 - $height / 2)}]
      set box [list [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] \
        [expr {$cx + $width / 2}] [expr {$cy + $height / 2}]]
      if {[free_of_boxes {*}$box]} {
        break
      }
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name {*}$box]
    }
  }
  lappend ::boxes [lrange $best 2 end]
  return [lrange $best 1 end]
}

# LEGAL SITES
# The flops go on free sites of the rows in the box, nearest its centre row first, and are fixed
# there, so that both global placements and the legalizer leave them. Taps and endcaps are
# already placed and keep their sites.
proc place_in_box {flops x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $x1]
  set right [ord::microns_to_dbu $x2]
  set middle [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [ord::microns_to_dbu $y1] && [$box yMax] <= [ord::microns_to_dbu $y2]
        && [$box xMin] < $right && [$box xMax] > $left} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMin] < $right && [$box xMax] > $left} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach flop $flops {
    set width [[$flop getMaster] getWidth]
    set placed 0
    foreach entry $rows {
      set row [lindex $entry 1]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set x [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
      while {$x + $width <= min($right, [$box xMax])} {
        set clear 1
        foreach other $taken {
          lassign $other a1 b1 a2 b2
          if {$x < $a2 && $x + $width > $a1 && [$box yMin] < $b2 && [$box yMax] > $b1} {
            set clear 0
            set x [expr {$origin + (($a2 - $origin + $site - 1) / $site) * $site}]
            break
          }
        }
        if {$clear} {
          $flop setOrient [$row getOrient]
          $flop setLocation $x [$box yMin]
          $flop setPlacementStatus FIRM
          lappend taken [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      utl::error FLW 22 "no free site for [$flop getName] in its station box"
    }
  }
}

proc place_link {port kinds from to} {
  set flops {}
  foreach kind $kinds {
    set own [station_flops $port $kind]

    # Synthesis merges a station with an equal register elsewhere (the credit station with the
    # credit counter's input register, for example), which then keeps the other name.
    if {![llength $own]} {
      utl::warn FLW 20 "station $kind of port $port has no flops of its own name, left to the placer"
    }
    lappend flops {*}$own
  }
  set area 0.0
  foreach flop $flops {
    set master [$flop getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set area [expr {$area + $width * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lassign [centre $from] from_x from_y
  lassign [centre $to] to_x to_y
  lassign [station_box [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}] $area] \
    channel x1 y1 x2 y2
  place_in_box $flops $x1 $y1 $x2 $y2
  utl::info FLW 21 [format "%-14s port %d %2d flops in the %-18s at %6.1f %6.1f %6.1f %6.1f" \
    [lindex $kinds 0] $port [llength $flops] $channel $x1 $y1 $x2 $y2]
}

# DECISION REGISTERS
# Each port's decision register stands at its pins on the west edge, because decision_ready
# reaches it through the FIFO's read in what the 450 ps input budget leaves. Left to the
# placer, port 2's stood in the tag channel and missed setup by 32 ps at global routing.
# decision_ready also moves the FIFO's pointers and count (through push and pop) and the
# response flags, so these stand in the same box. Left to the placer, port 2's write pointer
# stood in the tag channel, 80 um from the ready logic, and missed setup by 3.3 ps after
# routing (run top21). The FIFO's entries stay with the placer, near the station that writes
# them: the pointers reach them with a whole cycle.
#
# The gates between decision_ready and those registers stand in the box too. Left to the placer,
# port 2's output select took the FIFO's head beside the station in the tag channel, so that
# decision_ready went round the tag engine and back (two wires of about 180 um) and port 2's pin
# register missed setup by 35.4 ps after routing (run top24). In the box, only the head, which
# the read pointer selects a whole cycle ahead, makes that trip.
set decision_registers {decision_* write_pointer* read_pointer* fifo_count* response_full* \
  response_turn*}

# The gates that decision_ready reaches before any register or partition, and the registers and
# partition pins where it ends.
proc ready_cone {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm decision${port}_ready] getNet]]
  set seen [dict create]
  set gates {}
  set ends {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        lappend ends $inst
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend gates $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $gates [lsort -unique $ends]]
}
for {set port 0} {$port < 4} {incr port} {
  set flops {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set local [string range $name [string length "g_port\[$port\].u_decision_output."] end]
    set wanted 0
    foreach pattern $decision_registers {
      if {[string match $pattern $local]} {
        set wanted 1
      }
    }
    if {[string match "g_port\\\[$port\\\].u_decision_output.*" $name] && $wanted
        && [regexp {^(DFF|SDF)} [$master getName]]} {
      lappend flops $inst
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  lassign [ready_cone $port] gates ends
  set strays {}
  foreach end $ends {
    if {$end ni $flops} {
      lappend strays [$end getName]
    }
  }
  if {[llength $strays]} {
    utl::error FLW 24 "decision${port}_ready reaches [join $strays {, }] outside the decision box"
  }
  foreach gate $gates {
    set master [$gate getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lassign [centre [list {} decision${port}_valid {} decision${port}_ready]] x y
  lassign [station_box $x $y $area] channel x1 y1 x2 y2
  place_in_box [concat $flops $gates] $x1 $y1 $x2 $y2
  utl::info FLW 23 [format "decision       port %d %2d flops, %2d gates in the %-18s at %6.1f %6.1f %6.1f %6.1f" \
    $port [llength $flops] [llength $gates] $channel $x1 $y1 $x2 $y2]
}

# STATIONS
for {set port 0} {$port < 4} {incr port} {
  set scheduler u_port_scheduler_$port
  place_link $port {lane lane_status} [list {} event${port}_valid {} event${port}_ready] \
    [list u_tag_engine "event_valid\[$port\]" u_tag_engine "event_ready\[$port\]"]
  place_link $port {insert vtime} \
    [list u_tag_engine "insert_valid\[$port\]" u_tag_engine "vtime_valid\[$port\]"] \
    [list $scheduler insert_valid $scheduler vtime_valid]
  place_link $port {decision free} [list $scheduler decision_valid $scheduler decision_free] \
    [list {} decision${port}_valid {} decision${port}_ready]
  place_link $port {credit credit_ready} [list $scheduler credit_valid $scheduler credit_ready] \
    [list {} credit${port}_valid {} credit${port}_ready]
}
