# The station flops and the decision outputs' registers were fixed for global placement. Repair
# may have upsized some of them in place (port 0's FIFO read pointer became SDFHx4 against its
# neighbour), so the legalizer gets them back, free to move them a few sites.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM"
      && ([string match "*_station.*" $name] || [string match "*.u_decision_output.*" $name])} {
    $inst setPlacementStatus PLACED
  }
}
