source $::env(COMMON_DIR)/procs.tcl

# FIRST PLACEMENT
# The pins are placed with the floorplan, so the flow skips this placement; the segments need one
# to be cut and ordered by location. The timing-driven placement that follows starts afresh.
if {![all_cells_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# PARTITION CHAINS
# Each line of a partition's file gives one of its chains and its length, traced in the database
# that its abstract was written from.
foreach path $::env(PARTITION_CHAIN_LENGTHS) {
  if {![file exists $path]} {
    utl::error FLW 930 "$path is missing, so the partition's chain lengths are unknown"
  }
  set partition [file rootname [file tail $path]]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (\d+)$} $line -> chain length]} {
      set partition_length($partition,$chain) $length
    }
  }
  close $file
}

proc location {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# TOP CHAINS
# Top chain i ends at the partition output that drives scan_out[i] in the RTL.
set block [ord::get_db_block]
lassign [die_box] die_x1 die_y1 die_x2 die_y2
set chains {}
for {set index 0} {[set port [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {incr index} {
  set net [$port getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]
      || ![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> chain]
      || [llength [$net getITerms]] != 1} {
    utl::error FLW 931 "scan_out\[$index\] is not driven by a partition's scan output alone"
  }
  set partition [[[$driver getInst] getMaster] getName]
  if {![info exists partition_length($partition,$chain)]} {
    utl::error FLW 932 "no length for chain $chain of $partition"
  }
  lassign [location [$port getBBox]] port_x port_y
  lassign [location [$driver getBBox]] start_x start_y
  lappend chains [list $index $port_x $partition_length($partition,$chain) $net $start_x $start_y \
    [$driver getInst] [[$driver getMTerm] getName]]
}
set chains [lsort -real -index 1 $chains]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[location [$inst getBBox]]]
  }
}
set flops [lsort -real -index 1 $flops]

# SEGMENT LENGTHS
# The top's flops fill the shortest chains first: the level is the longest total that the
# top's flops can bring every shorter chain up to, and the flops left over go one each to
# chains at that level, west to east.
set lengths {}
foreach chain $chains {
  lappend lengths [lindex $chain 2]
}
proc fill_to {lengths level} {
  set count 0
  foreach length $lengths {
    incr count [expr {max(0, $level - $length)}]
  }
  return $count
}
set level [tcl::mathfunc::min {*}$lengths]
while {[fill_to $lengths [expr {$level + 1}]] <= [llength $flops]} {
  incr level
}
set spare [expr {[llength $flops] - [fill_to $lengths $level]}]
set sizes {}
foreach length $lengths {
  set size [expr {max(0, $level - $length)}]
  if {$length <= $level && $spare > 0} {
    incr size
    incr spare -1
  }
  lappend sizes $size
}

# SEGMENT ORDER
# The flops are cut by x into segments in the order of the chains' scan_out pins, west to east.
# A segment whose partition output lies in the south half of the die runs north through its west
# half and back south through its east half, in rows of about two microns alternating in
# direction. One whose output faces the north edge (the mirrored row of port schedulers) runs
# south in one pass, which saves a climb of the die's height on each of those chains.
proc serpentine {flops toward} {
  set strip 2.16
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $strip))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst $x $y]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$toward eq "north" ? "-increasing" : "-decreasing"}] $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lrange $item 2 4]
  }
  return $order
}

set middle_y [expr {($die_y1 + $die_y2) / 2.0}]
set first 0
set longest 0.0
set total_wire 0.0
foreach chain $chains size $sizes {
  lassign $chain index port_x length net start_x start_y partition pin
  set segment [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  if {$start_y > $middle_y} {
    set order [serpentine $segment south]
  } else {
    set half [expr {[llength $segment] / 2}]
    set order [concat [serpentine [lrange $segment 0 [expr {$half - 1}]] north] \
      [serpentine [lrange $segment $half end] south]]
  }

  # STITCH
  # The partition's output moves to a net of its own. The port's net keeps the port's name,
  # which the written netlist would give back to the port, so it goes. SDFH has only QN, so
  # every link inverts; the shift test accounts for it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set previous $net
  if {[llength $order]} {
    set previous [odb::dbNet_create $block "scan_segment_$index"]
    if {$previous eq "NULL"} {
      utl::error FLW 935 "a net scan_segment_$index is already there"
    }
    [$partition findITerm $pin] connect $previous
    $port disconnect
    odb::dbNet_destroy $net
  }
  set x $start_x
  set y $start_y
  set wire 0.0
  foreach flop $order {
    lassign $flop inst flop_x flop_y
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set link [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    set longest [expr {max($longest, $link)}]
    set wire [expr {$wire + $link}]
    set x $flop_x
    set y $flop_y
  }
  if {[llength $order]} {
    $port connect $previous
    lassign [location [$port getBBox]] port_x port_y
    set link [expr {abs($port_x - $x) + abs($port_y - $y)}]
    set longest [expr {max($longest, $link)}]
    set wire [expr {$wire + $link}]
  }
  set total_wire [expr {$total_wire + $wire}]
  utl::info FLW 933 [format "scan chain %d: %d flops of %s/%s, %d of the top, %d in all, %.0f um of links" \
    $index $length [$partition getName] $pin [llength $order] [expr {$length + [llength $order]}] $wire]
}
utl::info FLW 934 [format "top scan links %.0f um, the longest %.1f um" $total_wire $longest]
