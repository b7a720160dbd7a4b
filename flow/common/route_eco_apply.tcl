# ROUTED ECO: THRESHOLD SWAP, APPLIED
# Swaps the cells that route_eco.tcl listed on the router's database, which this session reads
# without extracting it, grows the grid's M3 landings (supply_vias.tcl) and writes 5_route.odb.
source $::env(SUPPLY_VIAS_TCL)

set results $::env(RESULTS_DIR)
set file [open $results/route_eco.txt]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^(#|\s*$)}]
close $file
read_db $results/5_route_dr.odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach line $lines {
  lassign $line name twin
  set inst [$block findInst $name]
  set master [$db findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 87 "route_eco.txt names $name and $twin, which the database does not hold"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 88 "$name could not take $twin"
  }
}
utl::info FLW 89 "[llength $lines] cells swapped"

grow_supply_landings
write_db $results/5_route.odb
