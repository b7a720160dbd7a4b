# SUPPLY VIA STACKS ON M3
# The grid's stacks from the M2 rails to the M5 straps leave an M3 landing 34 nm tall, and the
# design rule manual takes its 34 nm sides as tips, which need 25 nm to a signal wire's side on
# the next track (M3.S.2), where the router keeps 18. Each landing grows to 37 nm, so that every
# edge is a side. The growth is split between the top and the bottom so as to leave the most room
# to the M3 shapes there, and a landing that would leave too little stays as it is. The stack's via onto M4
# is replaced by a copy with the grown M3 box: the router's checker reads a plain supply box on M3
# as a wire along M3's direction, with its ends extended by half its width.
proc grow_supply_landings {} {
  set block [ord::get_db_block]
  set m3 [[ord::get_db_tech] findLayer M3]
  set tall [ord::microns_to_dbu 0.037]
  set tip_space [ord::microns_to_dbu 0.025]
  set bin [ord::microns_to_dbu 1.0]

  # Landings: the M3 boxes of each stack, joined where they share a place.
  set landings [dict create]
  set stack_via [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $m3} {
            continue
          }
          set key [list $swire $x $y]
          set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {[dict exists $landings $key]} {
            lassign [dict get $landings $key] x1 y1 x2 y2
            lassign $rect rx1 ry1 rx2 ry2
            set rect [list [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}] \
              [expr {max($x2, $rx2)}] [expr {max($y2, $ry2)}]]
          }
          dict set landings $key $rect
          if {[$via getBottomLayer] eq $m3 || ![dict exists $stack_via $key]} {
            dict set stack_via $key $sbox
          }
        }
      }
    }
  }

  # Every other M3 shape, filed by the 1 um columns that it spans.
  set shapes [dict create]
  set add_shape {{x1 y1 x2 y2} {
    upvar shapes shapes bin bin
    for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
      dict lappend shapes $column [list $x1 $y1 $x2 $y2]
    }
  }}
  dict for {key rect} $landings {
    apply $add_shape {*}$rect
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m3} {
              apply $add_shape [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
          }
        } elseif {[$shape getTechLayer] eq $m3} {
          apply $add_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }

  # The room above and below each landing: to shapes over its width, which may come to 25 nm of
  # it, and to wire ends beside it, within 12.5 nm, whose end-of-line keepout reaches 31 nm.
  set side [ord::microns_to_dbu 0.0125]
  set keepout [ord::microns_to_dbu 0.031]
  set grown 0
  set kept 0
  set copies [dict create]
  dict for {key rect} $landings {
    lassign $rect x1 y1 x2 y2
    if {$y2 - $y1 >= $tall} {
      continue
    }
    set room [dict create above 1000000 below 1000000]
    for {set column [expr {($x1 - $side) / $bin}]} {$column <= ($x2 + $side) / $bin} {incr column} {
      if {![dict exists $shapes $column]} {
        continue
      }
      foreach shape [dict get $shapes $column] {
        lassign $shape sx1 sy1 sx2 sy2
        if {$sx2 <= $x1 - $side || $sx1 >= $x2 + $side || ($sy1 <= $y1 && $sy2 >= $y2)} {
          continue
        }
        set space [expr {$sx2 <= $x1 || $sx1 >= $x2 ? $keepout : $tip_space}]
        if {$sy1 >= $y2} {
          dict set room above [expr {min([dict get $room above], $sy1 - $y2 - $space)}]
        } elseif {$sy2 <= $y1} {
          dict set room below [expr {min([dict get $room below], $y1 - $sy2 - $space)}]
        }
      }
    }

    # The split of the growth that leaves the most room.
    set growth [expr {$tall - ($y2 - $y1)}]
    set best {}
    foreach up [list [expr {($growth + 1) / 2}] [expr {$growth / 2}] $growth 0] {
      set down [expr {$growth - $up}]
      set margin [expr {min([dict get $room above] - $up, [dict get $room below] - $down)}]
      if {![llength $best] || $margin > [lindex $best 0]} {
        set best [list $margin $up $down]
      }
    }
    lassign $best margin up down
    if {$margin < 0} {
      incr kept
      utl::warn FLW 90 [format "supply landing at %.3f %.3f kept at %.3f um: room %.3f um above, %.3f below" \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns [expr {$y2 - $y1}]] \
        [ord::dbu_to_microns [dict get $room above]] [ord::dbu_to_microns [dict get $room below]]]
      continue
    }
    set sbox [dict get $stack_via $key]
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    lassign [$sbox getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m3} {
        lappend boxes [list $m3 [expr {$x1 - $x}] [expr {$y1 - $down - $y}] [expr {$x2 - $x}] [expr {$y2 + $up - $y}]]
      } else {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shape [list [$via getName] $boxes]
    if {![dict exists $copies $shape]} {
      set copy [odb::dbVia_create $block "[$block getName]_landing[dict size $copies]"]
      foreach box $boxes {
        odb::dbBox_create $copy {*}$box
      }
      dict set copies $shape $copy
    }
    set type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create [lindex $key 0] [dict get $copies $shape] $x $y $type
    incr grown
  }
  utl::info FLW 91 "$grown supply landings on M3 grown to [ord::dbu_to_microns $tall] um by [dict size $copies] vias, $kept kept"
}
