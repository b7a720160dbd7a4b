# The partition instances are timed by their own views at the session's corner.
foreach partition $::env(PARTITIONS) {
  read_liberty $::env(ABSTRACT_DIR)/${partition}_$::env(VIEW).lib
}

source [file dirname [info script]]/abstract.tcl
