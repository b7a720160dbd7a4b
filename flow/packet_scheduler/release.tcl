# The station flops, the decision outputs' registers and the gates of their ready logic were fixed
# for global placement, and no other cell is. Repair may have upsized some of them in place (port
# 0's FIFO read pointer became SDFHx4 against its neighbour), so the legalizer gets every fixed
# cell back, free to move it a few sites. The partitions stay where they are.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
