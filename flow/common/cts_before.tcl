source $::env(COMMON_DIR)/procs.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, about what M2 gives. The tree is built,
# repaired and judged with M5's values, where its trunks run.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Left on the clock, the register files would get a tree of their own, clocked well ahead of the
# flops. Their clock pins leave the net here and join the register tree after it is built.
set ::macro_clock_pins {}
set clock_net [clock_port_net]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 920 "[llength $::macro_clock_pins] macro clock pins taken off [$clock_net getName]"
