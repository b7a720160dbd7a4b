# Run with: openroad -no_splash -exit INPUTS.tcl, where INPUTS.tcl sets corner, libs, database,
# spef, sdc, clocks and out, then sources this file.

# DESIGN
define_corners $corner
foreach lib $libs {
  read_liberty $lib
}
read_db $database
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# CHOSEN PINS
# The pin that at_mean_arrival returned while the SDC was read, as the timer holds it. A later
# call could choose another, because an SDC may set derates after its call (the top's does).
write_sdc -no_timestamp [file rootname $out].sdc
set written [open [file rootname $out].sdc]
set chosen {}
foreach line [split [read $written] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks (\{[^\}]*\}|[^\s\]]+)\]} $line -> direction clock]
      && [regexp -- {-reference_pin \[get_pins (\{[^\}]*\}|[^\s\]]+)\]} $line -> pin]} {
    dict set chosen [string trim $clock "{}"] [string trim $pin "{}"] 1
  }
}
close $written
set report [open $out w]
foreach clock $clocks {
  if {![dict exists $chosen $clock] || [dict size [dict get $chosen $clock]] != 1} {
    error "the SDC's port delays on $clock count from [expr {[dict exists $chosen $clock] ? [dict keys [dict get $chosen $clock]] : {no pin}}]"
  }
  puts $report "pick $clock [lindex [dict keys [dict get $chosen $clock]] 0]"
}

close $report
