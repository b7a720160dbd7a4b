# Clock nets that drive no register (the lead, the bar, the drops and the upper levels of the
# sixth branch) route on M6 and M7 only. The partitions obstruct M1 to M6, so M6 stays in the
# channels.
set_routing_layers -clock M6-M7

# DROPS ONTO THE PORT SCHEDULERS' CLOCK PINS
# Global routing counts the layers of a block as full over the whole block, and finds no path to
# the M6 clock pin in the middle of a port scheduler without overflow: it takes 50 um of M4 or M6
# through the obstruction, about 170 cells of its grid for each of the two nets that drive these
# pins. So the nets that drive such pins are marked special, which global routing skips, and
# clock_guides.tcl clears the mark and gives them guides of their own. The pins stay on their
# nets, so repair at this stage times the port schedulers' boundary paths with their clock. In
# an earlier run the pins were taken off their nets instead, and repair left hold at these
# boundaries 32 ps short at FF.
set ::held_taps {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set pin [$iterm getBBox]
    if {[$pin xMin] > [$outline xMin] && [$pin xMax] < [$outline xMax]
        && [$pin yMin] > [$outline yMin] && [$pin yMax] < [$outline yMax]} {
      lappend ::held_taps [list [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach net [lsort -unique [lmap tap $::held_taps {lindex $tap 0}]] {
  [[ord::get_db_block] findNet $net] setSpecial
  utl::info FLW 62 "$net held out of global routing"
}
