# Run with sta or openroad: -exit INPUTS.tcl, where INPUTS.tcl sets libs, design, top, spef, sdc,
# standalone and out, then sources this file. The design is a database (openroad) or a netlist.

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design $top
}
read_spef $spef

# CONSTRAINTS
# A hand-off SDC is read as a timer without the sign-off command would read it, so any source
# fails. The constraints/ SDC measures the mean clock arrival only once the tree is built.
if {$standalone} {
  proc source {args} {
    error "the SDC sources [lindex $args end]"
  }
} else {
  set ::clock_tree_built 1
}
puts "SDC READ"
read_sdc $sdc
puts "SDC DONE"
set_propagated_clock [all_clocks]

# SLACK
# A side without a constrained path has no figure, which the check takes as a failure.
set figures [open $out w]
puts $figures "helper [expr {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]}]"
foreach {side name} {max setup min hold} {
  set slack [worst_slack -$side]
  if {abs($slack) < 1e6} {
    puts $figures "${name}_slack_ps [format %.4f $slack]"
  }
}
close $figures
