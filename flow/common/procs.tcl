# MACROS

# Macros of one master whose instance path matches a pattern, sorted by path.
proc find_macros_by {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no $master instance matches $pattern"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# The lower left corner of the macro's outline goes to x y, and the macro is fixed.
proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 902 [format "%s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# BLOCKAGES

# A placement blockage in microns. Soft blockages take no cells during global placement but
# let legalization and repair buffers in.
proc place_blockage {x1 y1 x2 y2 {kind hard}} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
  utl::info FLW 903 [format "%s blockage %.2f %.2f %.2f %.2f" $kind $x1 $y1 $x2 $y2]
  return $blockage
}

# PINS

# Ports of the block whose names match any of the patterns, in bus order.
proc find_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  if {![llength $found]} {
    utl::error FLW 904 "no port matches $patterns"
  }
  return [lsort -dictionary $found]
}

# Keeps a group of ports together, in order, within one stretch of an edge (microns from the
# edge's lower or left end).
proc constrain_pins {patterns edge from to} {
  set names [find_ports $patterns]
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
  set_io_pin_constraint -group -order -pin_names $names
  return $names
}

# CORE

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list \
    [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

# Macros go on multiples of these from the die origin: sites across (0.054 um), and rows
# (0.27 um) and M4 tracks (0.048 um) up, so that their M4 pins sit on tracks.
set ::macro_grid_x 0.054
set ::macro_grid_y 2.16

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Port patterns for one lane's slice of a bus that carries a field per lane, lane 0 in the low bits.
proc lane_slice {name width lane} {
  set patterns {}
  for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
    lappend patterns "$name\\\[$bit\\\]"
  }
  return $patterns
}

# SCAN

proc all_cells_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      return 0
    }
  }
  return 1
}

# Removes a net that drives nothing any more, with its driver and, in turn, whatever drove only
# that driver (a tie cell behind a buffer, for example).
proc remove_dead_drivers {net} {
  if {[$net getBTermCount]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# CLOCK PIN

# An M6 track near the given height, halfway between two pairs of M6 straps of the grid in
# pdn.tcl (offset 0.513 um from the core, pitch 5.4 um, two straps of 0.288 um 0.096 um apart),
# so that the clock pin never lands on a strap.
proc clock_pin_y {near} {
  lassign [core_box] core_x1 core_y1 core_x2 core_y2
  set gap [expr {0.513 + 2 * 0.288 + 0.096 + (5.4 - 2 * 0.288 - 0.096) / 2}]
  set y [expr {$core_y1 + $gap + round(($near - $core_y1 - $gap) / 5.4) * 5.4}]
  return [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
}

# CLOCK TREE

proc clock_port_net {} {
  return [[[ord::get_db_block] findBTerm core_clk] getNet]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer_or_inverter {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]}]
}

# What a clock net reaches through buffers and inverters, short of clock gates and macros: the
# registers (sinks), the buffers that drive registers directly (leaves) and the clock gates.
proc clock_walk {root} {
  set sinks {}
  set leaves {}
  set gates {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend gates $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_buffer_or_inverter $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks $inst
        set drives_registers 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_registers && $driver ne "NULL" && [is_buffer_or_inverter [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return [dict create sinks $sinks leaves $leaves gates $gates]
}

# Each register's clock arrival at one corner in ps, midway between early and late, by instance
# name. Needs /opt/signoff/sdc.tcl and a propagated clock.
proc register_arrivals {corner} {
  set found {}
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set found [$inst getName] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Takes a buffer out of a clock net: its loads move to its input net.
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Whether an instance stands at least this far (microns) from every macro's outline.
proc clear_of_macros {inst distance} {
  set margin [ord::microns_to_dbu $distance]
  set box [$inst getBBox]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set outline [$macro getBBox]
    if {[$box xMax] > [$outline xMin] - $margin && [$box xMin] < [$outline xMax] + $margin
        && [$box yMax] > [$outline yMin] - $margin && [$box yMin] < [$outline yMax] + $margin} {
      return 0
    }
  }
  return 1
}

proc nearest_inst {insts x y} {
  set best ""
  set best_distance inf
  foreach inst $insts {
    lassign [inst_center $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
