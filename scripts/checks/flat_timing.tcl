# Run with: sta -no_splash -exit INPUTS.tcl, where INPUTS.tcl sets libs, netlists, top, spefs,
# sdc, tree_built, partitions, buses and out, then sources this file.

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
# The top's SPEF is read first. A net that ends on a partition pin has one parasitic network,
# which a partition's read extends by its port net, whereas a read of the top replaces it and
# leaves the loads inside the partition without parasitics.
foreach {spef path} $spefs {
  if {$path eq ""} {
    puts "PARASITICS top"
    read_spef $spef
  }
}
foreach {spef path} $spefs {
  if {$path ne ""} {
    puts "PARASITICS $path"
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

# CLOCK GATES HELD OPEN
# OpenSTA drops the unconditioned CLK to GCLK arc of the kit's clock gate, the only arc that
# passes a rising edge, while the condition of another arc (ENA + SE) is held at 1. With
# scan_enable held at 1 in shift, no flop behind a gate would be clocked. Each gate whose SE is
# held at 1 therefore gets a case of 0 on SE and loses its enable checks, so it passes the clock
# and checks nothing at ENA, as a gate held open does.
set open_gates {}
foreach gate [get_cells -hierarchical -quiet -filter {ref_name =~ ICGx*}] {
  if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]] eq "1"} {
    lappend open_gates $gate
  }
}
foreach gate $open_gates {
  set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}
if {$open_gates ne ""} {
  set_disable_timing -from CLK -to ENA $open_gates
}
figure open_gates [llength $open_gates]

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
# Nets and loaded nets without parasitics of the top and of each partition instance, by the
# driver's level. A driver is bare when its net has no parasitics, and partial when some of its
# loads are missing from the net's parasitics. A driver that drives nothing (a tree's dummy load,
# a spare macro output) needs no parasitics. An input pin of a partition instance counts as a
# load. A name that cannot be found again is counted as loaded, so that it fails rather than
# passes.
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
  # An unconnected pin gives the net NULL.
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} {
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
set kind ""
set sections 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
    set kind [expr {$partially eq "" ? "bare" : "partial"}]
    incr sections
    continue
  }
  if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set count [load_count $name]
  if {$count == 0} {
    continue
  }
  puts $bare "$name $count $kind"
  set name [level_of $name]
  lassign [dict get $levels $name] nets missing
  dict set levels $name [list $nets [expr {$missing + 1}]]
}
close $report
close $bare

# Without both sections of the report the counts would read as complete, so none are written.
if {$sections == 2} {
  set annotation [open $out/annotation_levels.txt w]
  dict for {name counts} $levels {
    puts $annotation "$name [join $counts { }]"
  }
  close $annotation
}

# CLOCK ARRIVALS
# Rise arrival, early and late, at every flop's clock pin and at every clock pin of a register
# file. Clock gates are no sinks.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(DFF|SDF)} [[[$pin instance] cell] name]]} {
    continue
  }
  lappend clock_pins $pin
}

# all_registers finds a register file by its read clock alone, so the write clock would be
# missed. Every pin that the macro's Liberty marks as a clock is taken instead.
set file_pins {}
foreach file [get_cells -hierarchical -quiet -filter {ref_name =~ fakeregfile_*}] {
  set clocks {}
  foreach port [get_lib_pins -quiet -of_objects [get_lib_cells -of_objects $file] -filter is_clock] {
    lappend clocks [get_property $port name]
  }
  foreach pin [get_pins -quiet -of_objects $file] {
    if {[get_property $pin lib_pin_name] in $clocks} {
      lappend file_pins $pin
    }
  }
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
set arrivals [open $out/register_file_arrivals.txt w]
foreach pin $file_pins {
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

# The top's driver of each clock pin. Its arrival against the loads' tells the partition's own
# wire from the top's.
set drivers [open $out/tap_drivers.txt w]
foreach instance $partitions {
  set net [get_nets -quiet -of_objects [get_pins -quiet $instance/core_clk]]
  if {$net eq "" || $net eq "NULL"} {
    puts $drivers "$instance none"
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      puts $drivers "$instance [get_full_name $pin] [arrival $pin min] [arrival $pin max]"
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set pin [sta::find_pin [get_full_name $port]]
      puts $drivers "$instance [get_full_name $port] [arrival $pin min] [arrival $pin max]"
    }
  }
}
close $drivers

# BOUNDARY BUSES
# For each partition instance and each group of its pins, the worst path of each side through
# any pin of the group. The slack lines go to buses.txt, the paths in full to buses_hold.rpt and
# buses_setup.rpt, each after a line naming its group. The report fields are those of the
# reports above.
proc path_line {instance group name path_end} {
  if {$path_end eq ""} {
    return "$instance $group $name none"
  }
  set slack [format %.2f [get_property $path_end slack]]
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  return "$instance $group $name $slack $from $to"
}

set bus_lines [open $out/buses.txt w]
foreach name {hold setup} {
  close [open $out/buses_$name.rpt w]
}
foreach instance $partitions {
  set cell [get_property [get_cells $instance] ref_name]
  if {![dict exists $buses $cell]} {
    puts $bus_lines "$instance - cell $cell"
    continue
  }
  dict for {group patterns} [dict get $buses $cell] {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    puts $bus_lines "$instance $group pins [llength $pins]"
    if {$pins eq ""} {
      continue
    }
    foreach {side name} {min hold max setup} {
      set worst ""
      foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 \
                          -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
      puts $bus_lines [path_line $instance $group $name $worst]
      if {$worst ne ""} {
        set file [open $out/buses_$name.rpt a]
        puts $file "BUS $instance $group"
        close $file
        sta::redirect_file_append_begin $out/buses_$name.rpt
        sta::report_path_end $worst
        sta::redirect_file_end
      }
    }
  }
}
close $bus_lines

figure flops [llength $clock_pins]
figure register_file_clock_pins [llength $file_pins]
figure nets [llength [get_nets -hierarchical *]]
figure tree_built $tree_built
close $figures
