# Clock nets that drive no register (the lead, the bar, the drops and the upper levels of the
# sixth branch) route on M6 and M7 only. The partitions obstruct M1 to M6, so M6 stays in the
# channels.
set_routing_layers -clock M6-M7

# DROPS ONTO THE PORT SCHEDULERS' CLOCK PINS
# Global routing counts the layers of a block as full over the whole block, and finds no path to
# the M6 clock pin in the middle of a port scheduler without overflow: it takes 50 um of M4 or M6
# through the obstruction, about 170 cells of its grid for each of the two nets that drive these
# pins, and the flow's incremental routes after repair then stop on that overflow. So these pins
# leave their nets for global routing and its repair, and clock_guides.tcl joins them again with
# guides of their own. Meanwhile the port schedulers' boundary paths are not timed, and repair
# at this stage leaves them as the tree's repair left them.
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
foreach tap $::held_taps {
  lassign $tap net pin
  disconnect_pin [get_nets $net] [get_pins $pin]
  utl::info FLW 62 "$pin taken off $net for global routing"
}
