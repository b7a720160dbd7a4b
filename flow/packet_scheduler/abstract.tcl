set partition $::env(PARTITION)
set view $::env(VIEW)
set out $::env(ABSTRACT_OUT)

read_db $::env(PARTITION_ODB)

# LEF
# Every layer that the partition uses is obstructed, so the top routes across it on M7 only. The
# writer obstructs the extent of the partition's shapes, which leaves its edge margins open to
# the top's grid, so each obstruction is widened to the whole outline. The north row of port
# schedulers is mirrored, which the view must allow.
if {$view eq "lef"} {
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
  regsub -all {RECT [^;]*;} $tail "RECT 0 0 $width $height ;" tail
  regsub {(\n  SIZE [^\n]*\n)} $head "\\1  SYMMETRY X Y ;\n" head

  set file [open $out/$partition.lef w]
  puts -nonewline $file $head$tail
  close $file
  exit
}

# LIBERTY
# One corner in this session. The source latency is left out of the arcs, and the top's tree
# balances the partitions' own latencies from the tap arrivals.
source $::env(PLATFORM_TCL)
foreach lib $::env(ABSTRACT_[string toupper $view]_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PARTITION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${partition}_$view $out/${partition}_$view.lib
