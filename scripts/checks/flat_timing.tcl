# Run with: sta -no_splash -exit INPUTS.tcl, where INPUTS.tcl sets libs, netlists, top, spefs,
# sdc, tree_built, partitions and out, then sources this file.

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# PARASITICS
# A partition's SPEF names its nets from its own top, so it goes in under the instance's path.
# The line before each read tells the reader's warnings apart by level.
foreach {spef path} $spefs {
  puts "PARASITICS [expr {$path eq {} ? {top} : $path}]"
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# CONSTRAINTS
# The sign-off SDC measures the mean clock arrival only once the tree is built.
set ::clock_tree_built $tree_built
read_sdc $sdc

set figures [open $out/figures.txt w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
  puts "FIGURE $name $value"
}

# SLACK
# report_worst_slack prints "worst slack max -12.34".
foreach {side name} {max setup min hold} {
  report_worst_slack -$side -digits 2 > $out/worst_$name.rpt
  set report [open $out/worst_$name.rpt]
  set line [read $report]
  close $report
  if {[regexp {worst slack \S+ (-?[\d.]+)} $line -> slack]} {
    figure ${name}_slack_ps $slack
  } else {
    figure ${name}_slack_ps none
  }
}
report_tns -digits 1 > $out/tns.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
check_setup -verbose > $out/check_setup.rpt

# ANNOTATION BY LEVEL
# Nets and loaded nets without parasitics of the top and of each partition instance. A driver
# that drives nothing (a tree's dummy load, a spare macro output) needs no parasitics. An input
# pin of a partition instance counts as a load. A name that cannot be found again is counted as
# loaded, so that it fails rather than passes.
proc level_of {name} {
  global partitions
  foreach instance $partitions {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

proc load_count {name} {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    return -1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr count
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr count
    }
  }
  return $count
}

set levels [dict create top {0 0}]
foreach instance $partitions {
  dict set levels $instance {0 0}
}
foreach net [get_nets -hierarchical *] {
  set name [level_of [get_full_name $net]]
  dict set levels $name [list [expr {[lindex [dict get $levels $name] 0] + 1}] 0]
}

set report [open $out/annotation.rpt]
set bare [open $out/unannotated_loaded.txt w]
foreach line [split [read $report] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set count [load_count $name]
  if {$count == 0} {
    continue
  }
  puts $bare "$name $count"
  set name [level_of $name]
  lassign [dict get $levels $name] nets missing
  dict set levels $name [list $nets [expr {$missing + 1}]]
}
close $report
close $bare

set annotation [open $out/annotation_levels.txt w]
dict for {name counts} $levels {
  puts $annotation "$name [join $counts { }]"
}
close $annotation

# CLOCK ARRIVALS
# Rise arrival, early and late, at every flop's clock pin. Clock gates and macros are no flops.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(DFF|SDF)} [[[$pin instance] cell] name]]} {
    continue
  }
  lappend clock_pins $pin
}
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

set arrivals [open $out/clock_arrivals.txt w]
foreach pin $clock_pins {
  puts $arrivals "[get_full_name $pin] [arrival $pin min] [arrival $pin max]"
}
close $arrivals

# PARTITION TAPS
# A partition's tap is its clock port. The netlist holds no vertex there, so the loads of the
# port's net inside the partition stand for it.
set taps [open $out/taps.txt w]
foreach instance $partitions {
  set net [get_nets -quiet $instance/core_clk]
  if {$net eq ""} {
    puts $taps "$instance none"
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      puts $taps "$instance [get_full_name $pin] [arrival $pin min] [arrival $pin max]"
    }
  }
}
close $taps
figure flops [llength $clock_pins]
figure nets [llength [get_nets -hierarchical *]]
figure tree_built $tree_built
close $figures
