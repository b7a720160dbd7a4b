export DESIGN_NAME = tag_engine
export DESIGN_DIR = $(PROJECT_ROOT)/flow/tag_engine
export MACROS = fakeregfile_128x64
export SCAN_CHAINS = 4

include $(PROJECT_ROOT)/flow/common/config.mk
include $(PROJECT_ROOT)/flow/common/partition.mk

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/scheduler_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tag_*.sv)) \
  $(PROJECT_ROOT)/rtl/sram_128x64_1r1w.sv $(PROJECT_ROOT)/rtl/clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/tag_engine.flow.sdc

# FLOORPLAN
# Outline for 53% utilization from the synthesized area (make NAME-size).
export DIE_AREA = 0 0 76.896 172.800
export CORE_AREA = 1.296 2.160 75.600 170.640
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_CHANNEL = 5.184
export LANE_MACROS = g_lane?\[%d?\].*
# Rows are cut this far around each macro, which empties the channels of rows.
export MACRO_ROWS_HALO_X = 2.7

# PLACEMENT
export PLACE_DENSITY = 0.60
