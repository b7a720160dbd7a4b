# Every supply shape and pin, the partitions' M6 pins included, must reach the grid. An open
# stops the flow here rather than at sign-off.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
