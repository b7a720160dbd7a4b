# CLOCK TREE
# A tree of BUFx12f, estimated on M5. The register files' clock pins are taken off before the
# tree and given buffers of their own after it. Repair follows the tree in POST_CTS_TCL, once the
# flow SDC is read again with the tree built.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(COMMON_DIR)/cts_before.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC_FILE = $(SDC_FILE)
export CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
# Global routing estimates setup about 25 ps better than extraction after detailed routing.
export REPAIR_SETUP_MARGIN = 25

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_after.tcl

# DETAILED ROUTE
# Rows are filled after routing with plain fillers. Decap cells carry M1 shapes of their own,
# which can break spacing to the routed wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# STAGE REPORTS
export STAGE_REPORT_TCL = $(COMMON_DIR)/report_stage.tcl

# ROUTED ECO
# RVT cells of the paths at SS that hold by less than the target become LVT (same footprint and
# pins) on the router's database, timed on its extraction with the sign-off SDC. Setup there read
# as sign-off's to 0.1 ps on run ps13. Hold at FF must not fall under the floor.
export ECO_TCL = $(COMMON_DIR)/route_eco.tcl
export ECO_APPLY_TCL = $(COMMON_DIR)/route_eco_apply.tcl
export ECO_SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc
export ECO_SETUP_TARGET_PS = 10
export ECO_HOLD_FLOOR_PS = 8
