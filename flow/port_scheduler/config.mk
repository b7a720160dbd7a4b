export DESIGN_NAME = port_scheduler
export DESIGN_DIR = $(PROJECT_ROOT)/flow/port_scheduler
export MACROS = fakeregfile_128x64 fakeregfile_64x64
export SCAN_CHAINS = 2

include $(PROJECT_ROOT)/flow/common/config.mk
include $(PROJECT_ROOT)/flow/common/partition.mk

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/scheduler_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/port_scheduler*.sv)) \
  $(PROJECT_ROOT)/rtl/sram_128x64_1r1w.sv $(PROJECT_ROOT)/rtl/sram_64x64_1r1w.sv \
  $(PROJECT_ROOT)/rtl/clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/port_scheduler.flow.sdc

# FLOORPLAN
# Outline for 53% utilization from the synthesized area (make NAME-size).
export DIE_AREA = 0 0 103.248 88.560
export CORE_AREA = 1.296 2.160 101.952 86.400
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_CHANNEL = 9.072
export HEAD_MACROS = *u_head.u_macro
export TAIL_MACROS = *u_tail.u_macro
# Rows are cut this far around each macro, which empties the channels of rows.
export MACRO_ROWS_HALO_X = 4.6

# PLACEMENT
export PLACE_DENSITY = 0.60
# Repair after placement and after global routing aims 20% under the slew limit, because the
# extraction of the routed block has read up to 4% more slew than the estimate on short LVT nets.
export SLEW_MARGIN = 20

# CLOCK TREE
# The tag engine's tree is the longer one (216 ps mean arrival at SS in its tree session), and the
# port scheduler's is brought up to it at its root.
export CLOCK_TARGET_PS = 216
