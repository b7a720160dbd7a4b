# SETUP MARGIN
# Repair after global routing keeps the same setup margin as after the tree (see cts_after.tcl).
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
