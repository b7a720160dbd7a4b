set partition $::env(PARTITION)
set view $::env(VIEW)
set out $::env(ABSTRACT_OUT)

read_db $::env(PARTITION_ODB)

# LEF
# Every layer that the partition uses is obstructed, so the top routes across it on M7 only. The
# writer obstructs the extent of the partition's shapes, which leaves its edge margins open to
# the top's grid, so each obstruction is widened to the whole outline. The pins stay clear of it,
# so that the clock pin in the middle of a port scheduler can be reached from M7 through its hole
# in M6. The north row of port schedulers is mirrored, which the view must allow.

# The outline less a set of pin rectangles, as rectangles: bands between the pins' edges, each
# cut at the pins that cross it.
proc outline_less {width height pins} {
  set edges [list 0.0 $height]
  foreach pin $pins {
    lappend edges [lindex $pin 1] [lindex $pin 3]
  }
  set edges [lsort -real -unique $edges]
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set x 0.0
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin x1 y1 x2 y2
      if {$y1 <= $low && $y2 >= $high} {
        if {$x1 > $x} {
          lappend rects [list $x $low $x1 $high]
        }
        set x [expr {max($x, $x2)}]
      }
    }
    if {$x < $width} {
      lappend rects [list $x $low $width $high]
    }
  }
  return $rects
}

if {$view eq "lef"} {
  # CHAIN LENGTHS
  # The top sizes its segments from these. Each chain is traced from scan_in to scan_out through
  # the buffers and inverters that repair put in. A chain that ends anywhere else stops the
  # session before the view is written.
  proc next_links {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $inst]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
    return $found
  }

  set block [ord::get_db_block]

  # A top's chains pass through its partitions' chains, and no level above reads their lengths.
  # Its partitions are the block masters with a scan input, since the register files are blocks
  # too.
  set nested 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
      set nested 1
      break
    }
  }
  if {!$nested} {
    set cells [llength [$block getInsts]]
    set lengths [list "source [file tail $::env(PARTITION_ODB)]"]
    for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
      set length 0
      set found [next_links [$port getNet]]
      while {[llength $found] == 1 && [lindex $found 0 0] eq "flop"} {
        incr length
        if {$length > $cells} {
          break
        }
        set found [next_links [[[lindex $found 0 1] findITerm QN] getNet]]
      }
      if {[llength $found] != 1 || [lindex $found 0 1] ne "scan_out\[$chain\]"} {
        utl::error FLW 936 "chain $chain of $partition ends at {$found} after $length flops"
      }
      lappend lengths "chain $chain $length"
    }
    if {$chain == 0} {
      utl::error FLW 937 "$partition has no scan_in port"
    }
  }

  write_abstract_lef -bloat_occupied_layers $out/$partition.lef
  set file [open $out/$partition.lef]
  set text [read $file]
  close $file

  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set obstructions [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obstructions]
  set tail [string range $text [expr {$obstructions + 1}] end]
  regsub {(\n  SIZE [^\n]*\n)} $head "\\1  SYMMETRY X Y ;\n" head

  # Signal pin rectangles by layer.
  set pins [dict create]
  set signal 0
  foreach line [split $head "\n"] {
    if {[regexp {^  PIN } $line]} {
      set shapes {}
    } elseif {[regexp {^    USE (\S+) ;} $line -> use]} {
      set signal [expr {$use eq "SIGNAL"}]
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      lappend shapes $layer [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^  END } $line] && $signal} {
      foreach {layer rect} $shapes {
        dict lappend pins $layer $rect
      }
    }
  }

  # One obstruction per layer that the writer obstructed, less that layer's pins.
  set layers {}
  foreach {- layer} [regexp -all -inline {LAYER (\S+) ;} $tail] {
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  set lines [list "  OBS"]
  foreach layer $layers {
    lappend lines "    LAYER $layer ;"
    set holes [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
    foreach rect [outline_less $width $height $holes] {
      lappend lines "     RECT [join $rect { }] ;"
    }
  }
  lappend lines "  END"
  set ending [string range $tail [expr {[string first "\n  END\n" $tail] + 7}] end]

  set file [open $out/$partition.lef w]
  puts -nonewline $file "$head[join $lines \n]\n$ending"
  close $file

  if {!$nested} {
    set file [open $out/$partition.scan w]
    puts $file [join $lengths \n]
    close $file
  }
  exit
}

# LIBERTY
# One corner in this session. A routed partition is timed with its clock tree and extracted
# parasitics, and one with a tree but no routes yet with the tree's wires estimated on M5, as
# its flow built it. Either way its arcs carry its own clock latency. A placed one has ideal
# clocks and placement estimates. The source latency is left out of the arcs, and the top's tree
# balances the partitions' own latencies from the tap arrivals.
source $::env(PLATFORM_TCL)
foreach lib $::env(ABSTRACT_[string toupper $view]_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PARTITION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set source [file tail $::env(PARTITION_ODB)]
set routed [string match {[56]_*} $source]
set tree [string match {[456]_*} $source]
if {$routed} {
  set spef [file rootname $::env(PARTITION_ODB)].spef
  if {![file exists $spef]} {
    set spef $out/${partition}_$view.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${partition}_$view $out/${partition}_$view.lib

# CLOCK LATENCY
# The latency of the partition's own flops and macro clock pins from its clock pin, midway
# between early and late as sign-off counts it, for the top's H-tree and its tap report. A
# partition without a tree has an ideal clock and no latency.
source /opt/signoff/sdc.tcl
set latencies {}
if {$tree} {
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict for {corner time} $corners {
      lappend latencies [expr {$time * 1e12}]
    }
  }
} else {
  set latencies [lrepeat [llength [all_registers -clock_pins]] 0.0]
}
set latencies [lsort -real $latencies]
set count [llength $latencies]
set file [open $out/${partition}_$view.clock w]
puts $file "source $source"
puts $file "clock [expr {$tree ? {propagated} : {ideal}}]"
puts $file "parasitics [expr {$routed ? {extracted} : {estimated}}]"
puts $file "registers $count"
puts $file [format "min_ps %.1f" [lindex $latencies 0]]
puts $file [format "mean_ps %.1f" [expr {[tcl::mathop::+ {*}$latencies] / $count}]]
puts $file [format "max_ps %.1f" [lindex $latencies end]]
close $file
