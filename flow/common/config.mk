export PLATFORM = asap7
export COMMON_DIR = $(PROJECT_ROOT)/flow/common

# MACRO VIEWS
# Liberty copies without macro power (make views), timing unchanged.
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner; repair sees slow and fast.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The first threshold named gives the flops and clock buffers. SLVT stays out of the list, which
# keeps it far under the 25% limit.
export ASAP7_USE_VT = LVT RVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(COMMON_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# PLACEMENT REPORT
export TIMING_REPORT_TCL = $(COMMON_DIR)/report_placement.tcl
export TIMING_SDC_FILES = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc

# ROUTED ECO
# The grid's M3 landings grow once the signal wires around them are known.
export SUPPLY_VIAS_TCL = $(COMMON_DIR)/supply_vias.tcl
