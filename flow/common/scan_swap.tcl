source $::env(COMMON_DIR)/procs.tcl

# SCAN FLOPS
# Synthesis maps every flop to DFFHQN, and SDFH is its scan twin of the same drive and pins
# plus SE and SI. odb can't swap masters whose pins differ, so each flop is made again under
# its own name with its connections. SE goes to scan_enable; SI waits for the stitch after
# the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Any other register would be left out of the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    utl::error FLW 911 "[$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 910 "$swapped flops made scan flops"
