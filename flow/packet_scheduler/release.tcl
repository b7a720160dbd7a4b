# The station flops were fixed for global placement. Repair may have upsized some of them in
# place, so the legalizer gets them back, free to move them a few sites.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match "*_station.*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
