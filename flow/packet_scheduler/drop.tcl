source $::env(PLATFORM_TCL)

# SLOW CORNER, FUNCTIONAL MODE
# Power from the default activity of the placed top. The abstracts carry no power, so the
# partitions' current is missing from this estimate.
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/packet_scheduler.func.sdc
source $::env(SET_RC_TCL)
source $::env(DESIGN_DIR)/layer_rc.tcl
estimate_parasitics -placement

# DROP
# Fed over the M9 straps, the top's supply pins.
report_power > $::env(REPORTS_DIR)/drop_power.rpt
foreach {net voltage} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -voltage_file $::env(REPORTS_DIR)/drop_$net.csv
}
