set block [ord::get_db_block]

# CELLS
set lead_cell BUFx16f_ASAP7_75t_L
set root_cell BUFx24_ASAP7_75t_L
set bar_cell BUFx16f_ASAP7_75t_L
set arm_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set repeater_spacing 110.0           ;# um of M6 or M7 between lead buffers

proc box_of {object} {
  set box [$object getBBox]
  return [list \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc centre_of {object} {
  lassign [box_of $object] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# PARTITIONS AND TAPS
# The port schedulers are told apart by where they stand, so that the script holds for any
# instance names: west and east column, south and north row.
set port_schedulers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "tag_engine"} {
    set tag_engine $inst
  } else {
    lappend port_schedulers $inst
  }
}
if {![info exists tag_engine] || [llength $port_schedulers] != 4} {
  utl::error FLW 40 "the H-tree needs one tag engine and four port schedulers"
}
set port_schedulers [lsort -command {apply {{a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  expr {$ay < $by - 1 ? -1 : ($ay > $by + 1 ? 1 : ($ax < $bx ? -1 : 1))}
}}} $port_schedulers]
lassign $port_schedulers south_west south_east north_west north_east

foreach inst [list $tag_engine {*}$port_schedulers] {
  set tap([$inst getName]) [$inst findITerm core_clk]
  lassign [centre_of $tap([$inst getName])] x y
  utl::info FLW 41 [format "tap %-20s %8.3f %8.3f" [$inst getName] $x $y]
}

# ROOT
# The centre of the array: the column channel across, the middle channel up.
lassign [box_of $south_west] - - south_x2 south_y2
lassign [box_of $south_east] east_x1 - - -
lassign [box_of $north_west] - north_y1 - -
set root_x [expr {($south_x2 + $east_x1) / 2.0}]
set root_y [expr {($south_y2 + $north_y1) / 2.0}]

# Free sites for the tree's buffers: the nearest row site to the point whose span overlaps no
# fixed cell and no buffer of the tree placed before it. Cells that the placer put there move at
# the next legalization.
proc place_clock_buffer {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set sx [expr {$target_x - $width / 2}]
    set sx [expr {[$box xMin] + round(double($sx - [$box xMin]) / $site) * $site}]
    set sx [expr {max([$box xMin], min($sx, [$box xMax] - $width))}]
    if {$sx < [$box xMin] || $sx + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs($sx + $width / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    lappend candidates [list $distance $row $sx]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row sx
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    for {set step 0} {$step < 40} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set left [expr {$sx + $offset}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      if {[site_is_free $left [$box yMin] [expr {$left + $width}] [$box yMax]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 42 "no free site for [$inst getName] near $x $y"
}

proc site_is_free {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 0
    }
  }
  return 1
}

# The buffer keeps the given name, without the number that the resizer adds, and its output net
# the name with _output after it. A net named like an instance reads back from SPEF as that
# instance's pins, and loses its parasitics.
proc add_clock_buffer {name cell net loads x y} {
  set block [ord::get_db_block]
  set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_output]
  set inst [$block findInst [get_full_name $buffer]]
  $inst rename $name
  $inst setSourceType NETLIST
  place_clock_buffer $inst $x $y
  set output [[$inst findITerm Y] getNet]
  $output rename ${name}_output
  $output setSigType CLOCK
  if {![string match *branch* $name]} {
    lappend ::htree_nets $output
  }
  lassign [centre_of $inst] bx by
  utl::info FLW 43 [format "%-18s %-20s at %8.3f %8.3f drives %s" $name $cell $bx $by [$output getName]]
  return $output
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every load of the clock port's net, before the tree takes them over. Hooks run inside a
# procedure, so the list of the H's nets lives in the global namespace.
set ::htree_nets {}
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]

# ROOT BUFFER
# It takes every load of the port first, and the branches below take theirs from it.
set root_net [add_clock_buffer clock_root $root_cell [$clock_net getName] \
  [lmap iterm $sinks {pin_name $iterm}] $root_x $root_y]

# H
# The bar runs along the middle channel to above each column's clock pins, and the drops run on
# M7 to the pins of the south and north port schedulers of that column.
foreach {side south north} [list west $south_west $north_west east $south_east $north_east] {
  lassign [centre_of $tap([$south getName])] bar_x -
  set loads [list [pin_name $tap([$south getName])] [pin_name $tap([$north getName])]]
  add_clock_buffer clock_bar_$side $bar_cell [$root_net getName] $loads $bar_x $root_y
}

# TAG ENGINE ARM
# The arm buffer stands beside the west bar buffer, so that the arm shares the bar's first leg
# and its own leg of about 60 um matches the drops of about 49 um with half their load. It is a
# bar's size, since with BUFx12f the tag engine's pin saw 60 ps of slew and arrived 12 ps after
# the port schedulers' (run top16).
lassign [centre_of $tap([$tag_engine getName])] tag_x tag_y
lassign [centre_of [$block findInst clock_bar_west]] west_x -
add_clock_buffer clock_arm_tag $arm_cell [$root_net getName] \
  [list [pin_name $tap([$tag_engine getName])]] [expr {$west_x - 2.0}] $root_y

# LEAD
# From the clock pin east along the south edge on M6 to the column channel, then north on M7
# to the root, with a buffer at the pin and one every repeater spacing after it.
lassign [centre_of [$block findBTerm core_clk]] pin_x pin_y
set lead_y [expr {$pin_y + 1.2}]
set corner [list $root_x $lead_y]
set east_length [expr {$root_x - $pin_x}]
set north_length [expr {$root_y - $lead_y}]
set lead_length [expr {$east_length + $north_length}]
set count [expr {int(ceil($lead_length / $repeater_spacing))}]
set step [expr {$lead_length / $count}]
utl::info FLW 44 [format "lead %.1f um east and %.1f um north, %d buffers %.1f um apart" \
  $east_length $north_length $count $step]

# Inserted from the root back toward the pin, since each takes the port net's one load.
for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
  set distance [expr {$index * $step}]
  if {$distance <= $east_length} {
    set x [expr {$pin_x + max($distance, 1.0)}]
    set y $lead_y
  } else {
    set x $root_x
    set y [expr {$lead_y + $distance - $east_length}]
  }
  set loads [lmap iterm [$clock_net getITerms] {pin_name $iterm}]
  add_clock_buffer clock_lead_$index $lead_cell [$clock_net getName] $loads $x $y
}

# SIXTH BRANCH
# The top's own flops and clock gates hang on a branch that the tree builder completes. Most of
# them stand west of the port schedulers (edge logic, lane and decision stations), 100 to 200 um
# from the root, where a tree from the root would reach them only after 370 ps against the
# partitions' 400 ps. So the branch has three roots: the west one on the lead, where the lead
# passes nearest the flops west of the tag engine, the tag one beside the arm buffer for the tag
# channel, and the east one beside the root for the middle channel and the east strip. The tag
# channel has a root of its own because the builder reached it from the west strip across the tag
# engine, which the top crosses on M7 only, and its flops arrived 50 to 80 ps after the west
# strip's once routed (run top13). All roots are later padded to the partitions' flops
# (clock_balance.tcl).
# A clock gate goes to the middle of its flops first. The placer put the credit counters' gates
# of ports 0 and 1 by their enable logic in the middle channel, 200 um from their flops in the
# west strip, and their flops then arrived 100 ps after the others. Legalization follows the tree.

# A gate whose flops lie far apart is split first: its flops are grouped by channel (west of the
# tag engine's east edge, the tag channel, east of it), and a group wider than 60 um is halved
# along its longer side until none is. Each group beyond the first gets a copy of the gate on the
# same clock, enable and test enable. The placer had spread port 0's decision FIFO over the west
# strip, the south channel and the tag channel, and its one gate's tree reached them 80 ps after
# the other flops of its branch (run top15).
set tag_limit [lindex [box_of $tag_engine] 2]
set west_limit [lindex [box_of $south_west] 0]
set widest_group 60.0

proc channel_of {x} {
  upvar tag_limit tag_limit west_limit west_limit
  return [expr {$x < $tag_limit ? 0 : ($x < $west_limit ? 1 : 2)}]
}

proc halve {loads widest} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $widest || [llength $loads] < 2} {
    return [list $loads]
  }
  set index [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$middle - 1}]] $widest] \
    [halve [lrange $sorted $middle end] $widest]]
}

set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
foreach gate $gates {
  set by_channel [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre_of $iterm] x y
      dict lappend by_channel [channel_of $x] [list $iterm $x $y]
    }
  }
  set groups {}
  dict for {channel loads} $by_channel {
    lappend groups {*}[halve $loads $widest_group]
  }
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$gate getName]_copy$copy"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    $clone setSourceType NETLIST
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gated"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre_of [$gate findITerm GCLK]] x y
    $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $clone setPlacementStatus PLACED
  }
  if {$copy} {
    utl::info FLW 66 [format "%s split into %d gates for %s flops" [$gate getName] [expr {$copy + 1}] \
      [join [lmap group $groups {llength $group}] ", "]]
  }
}
global_connect

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set total_x 0.0
  set total_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre_of $iterm] x y
      set total_x [expr {$total_x + $x}]
      set total_y [expr {$total_y + $y}]
      incr loads
    }
  }
  lassign [centre_of $inst] old_x old_y
  set x [expr {$total_x / $loads}]
  set y [expr {$total_y / $loads}]
  if {abs($x - $old_x) + abs($y - $old_y) > 20.0} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    utl::info FLW 49 [format "%s moved %.1f um to the middle of its %d flops" [$inst getName] \
      [expr {abs($x - $old_x) + abs($y - $old_y)}] $loads]
  }
}

set west_loads {}
set tag_loads {}
set east_loads {}
set west_x 0.0
set west_y 0.0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal] || [string match clock_* [[$iterm getInst] getName]]} {
    continue
  }
  lassign [centre_of $iterm] x y
  if {$x < $tag_limit} {
    lappend west_loads [pin_name $iterm]
    set west_x [expr {$west_x + $x}]
    set west_y [expr {$west_y + $y}]
  } elseif {$x < $west_limit} {
    lappend tag_loads [pin_name $iterm]
  } else {
    lappend east_loads [pin_name $iterm]
  }
}
set west_x [expr {$west_x / [llength $west_loads]}]
set west_y [expr {$west_y / [llength $west_loads]}]

# The point of the lead nearest the west loads' centre, and the lead net that passes there.
if {abs($west_y - $lead_y) + abs(max($west_x, $pin_x) - $west_x) \
      <= abs($west_x - $root_x) + abs(min($west_y, $root_y) - $west_y)} {
  set tap_x [expr {min(max($west_x, $pin_x + 1.0), $root_x)}]
  set tap_y $lead_y
  set distance [expr {$tap_x - $pin_x}]
} else {
  set tap_x $root_x
  set tap_y [expr {min(max($west_y, $lead_y), $root_y)}]
  set distance [expr {$east_length + $tap_y - $lead_y}]
}
set feed clock_lead_[expr {min(int($distance / $step), $count - 1)}]_output
set west_net [add_clock_buffer clock_branch_west $branch_cell [$root_net getName] $west_loads \
  $tap_x [expr {$tap_y + 1.0}]]
set input [[$block findInst clock_branch_west] findITerm A]
$input disconnect
$input connect [$block findNet $feed]
utl::info FLW 46 [format "west branch: %d loads around %.1f %.1f, fed from %s at %.1f %.1f" \
  [llength $west_loads] $west_x $west_y $feed $tap_x $tap_y]

lassign [centre_of [$block findInst clock_arm_tag]] arm_x -
set tag_net [add_clock_buffer clock_branch_tag $branch_cell [$root_net getName] $tag_loads \
  [expr {$arm_x - 2.0}] $root_y]
utl::info FLW 47 [format "tag branch: %d loads, fed from %s" [llength $tag_loads] [$root_net getName]]

set east_net [add_clock_buffer clock_branch_east $branch_cell [$root_net getName] $east_loads \
  [expr {$root_x - 3.0}] $root_y]
utl::info FLW 47 [format "east branch: %d loads, fed from %s" [llength $east_loads] [$root_net getName]]

# CLOCK GATES
# The builder would give the clock gates a tree of their own, whose arrivals spread over 100 ps,
# and the gated flops would follow them. They leave the branch here, and join the built tree
# afterwards (clock_balance.tcl).
set ::clock_gates {}
foreach net [list $west_net $tag_net $east_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::clock_gates [list $iterm [$net getName]]
    }
  }
}
foreach gate $::clock_gates {
  [lindex $gate 0] disconnect
}
utl::info FLW 48 "[llength $::clock_gates] clock gates taken off the sixth branch"

# WIRES
# Every net of the H gets twice the spacing on M6 and M7, as the tree builder gives its own
# trunks, and the stock rules below, where it only reaches the buffers' pins. Twice the width as
# well broke M6's rectangle rule where the tag engine's arm meets its pin at the block's edge.
set tech [ord::get_db_tech]
set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set factor [expr {[$layer getName] in {M6 M7} ? 2 : 1}]
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
}
foreach net [list $clock_net {*}$::htree_nets] {
  $net setNonDefaultRule $rule
}

# TREE BUILDER
# Only the sixth branch's three roots and the nets behind the top's clock gates get a tree.
# Without the list the builder would buffer the H again.
set leaf_nets [list [$west_net getName] [$tag_net getName] [$east_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $leaf_nets]]

# The platform's clock wire of 51 ohm/um is far above any layer's, so the builder sizes its
# tree for M5.
set_wire_rc -clock -layer M5
utl::info FLW 45 "tree builder on [llength $leaf_nets] nets: the sixth branch and the gated nets"

# The builder balances its own trees from the clock's arrivals, which it finds only with the
# clock propagated.
set_propagated_clock [all_clocks]
