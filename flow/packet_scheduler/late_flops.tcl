# LATE FLOPS
# A flop that the placer leaves apart from every other flop of the top gets its clock over a long
# wire. In run top25 the reset register that drives every partition's rst_n stood in the rows south
# of port scheduler 0, and the leaf buffer of its own beside it was fed from the middle channel,
# round the partition: 535 ps at SS at global routing, 156 ps after the partitions' mean, where no
# other flop of the top came later than 62 ps after it. Each flop more than limit ps after the
# partitions' mean at SS moves, with the leaf buffer of its own if it has one, to the driver of the
# net that feeds them. The caller legalizes them and repairs the data paths that grew. Needs
# /opt/signoff/sdc.tcl and a propagated clock; returns the number of flops moved.
proc move_late_flops {partition_mean limit} {
  set moved 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set time [expr {[dict get $corners slow] * 1e12}]
    if {$time <= $partition_mean + $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set flop [$iterm getInst]
    set feed [$iterm getNet]
    set movers [list $flop]
    set driver [[$feed getFirstOutput] getInst]
    if {[llength [$feed getITerms]] == 2 && [string match BUF* [[$driver getMaster] getName]]} {
      lappend movers $driver
      set feed [[$driver findITerm A] getNet]
    }
    set source [[$feed getFirstOutput] getInst]
    lassign [$source getLocation] x y
    foreach inst $movers {
      lassign [$inst getLocation] old_x old_y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      utl::info FLW 78 [format "%s moved from %.1f %.1f to %.1f %.1f, beside %s" [$inst getName] \
        [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [$source getName]]
    }
    utl::info FLW 77 [format "%s: clock at %.1f ps at SS, %.1f ps after the partitions' mean" \
      [get_full_name $pin] $time [expr {$time - $partition_mean}]]
    incr moved
  }
  return $moved
}
