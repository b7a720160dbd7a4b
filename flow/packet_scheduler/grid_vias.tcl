# GRID VIA NAMES
# The partitions' GDS is merged into the top's by cell name, so a via of a partition's grid that
# had the name of one of the top's, but other enclosures, would add its shapes to every via of
# the top's by that name. The top's grid vias take the design's name in front of their own.
set block [ord::get_db_block]
set copies [dict create]
set moves {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
        continue
      }
      set name [$via getName]
      if {![dict exists $copies $name]} {
        set copy [odb::dbVia_create $block "$::env(DESIGN_NAME)_$name"]
        if {[$via hasParams]} {
          if {[set rule [$via getViaGenerateRule]] ne "NULL"} {
            $copy setViaGenerateRule $rule
          }
          $copy setViaParams [$via getViaParams]
        } else {
          foreach box [$via getBoxes] {
            odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
        dict set copies $name $copy
      }
      lappend moves [list $swire $sbox [dict get $copies $name]]
    }
  }
}

foreach move $moves {
  lassign $move swire sbox copy
  lassign [$sbox getViaXY] x y
  set type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $copy $x $y $type
}
utl::info FLW 92 "[llength $moves] grid vias of [dict size $copies] kinds renamed"

source $::env(DESIGN_DIR)/grid_check.tcl
