export DESIGN_NAME = packet_scheduler
export DESIGN_DIR = $(PROJECT_ROOT)/flow/packet_scheduler
export MACROS = fakeregfile_128x64 fakeregfile_64x64

include $(PROJECT_ROOT)/flow/common/config.mk

# PARTITION ABSTRACTS
# The partitions enter as hardened blocks: their LEF, and a Liberty view per corner written from
# the placed partition (make abstracts). Synthesis keeps them as black boxes.
export ABSTRACT_DIR = $(PROJECT_ROOT)/build/abstracts
export PARTITIONS = tag_engine port_scheduler
export MACRO_VIEWS = $(foreach macro,$(MACROS),$(PROJECT_ROOT)/build/views/$(macro).lib)

SLOW_ABSTRACTS = $(foreach partition,$(PARTITIONS),$(ABSTRACT_DIR)/$(partition)_slow.lib)
FAST_ABSTRACTS = $(foreach partition,$(PARTITIONS),$(ABSTRACT_DIR)/$(partition)_fast.lib)

export ADDITIONAL_LEFS += $(foreach partition,$(PARTITIONS),$(ABSTRACT_DIR)/$(partition).lef)
export ADDITIONAL_LIBS = $(MACRO_VIEWS) $(SLOW_ABSTRACTS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS) $(SLOW_ABSTRACTS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS) $(FAST_ABSTRACTS)

# Cell lists for the abstracts' own sessions, one corner each.
export ABSTRACT_SLOW_LIBS = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS)
export ABSTRACT_TYPICAL_LIBS = $(TC_NLDM_LIB_FILES) $(MACRO_VIEWS)
export ABSTRACT_FAST_LIBS = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS)

# SYNTHESIS
# The partitions' RTL stays out: their instances bind to the abstracts' Liberty cells, since the
# slang frontend reports the RTL's local parameters on a black box, which the cells lack.
RTL = $(PROJECT_ROOT)/rtl
PARTITION_RTL = $(wildcard $(RTL)/tag_*.sv $(RTL)/port_scheduler*.sv $(RTL)/sram_*.sv)
export VERILOG_FILES = $(RTL)/scheduler_pkg.sv \
  $(filter-out $(RTL)/scheduler_pkg.sv $(PARTITION_RTL),$(sort $(wildcard $(RTL)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/packet_scheduler.flow.sdc

# FLOORPLAN
# Outline and channels are derived in the Floorplan note from the partitions' outlines.
export DIE_AREA = 0 0 315.792 196.02
export CORE_AREA = 1.08 1.08 314.712 194.94
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/partitions.tcl
export POST_TAPCELL_TCL = $(DESIGN_DIR)/stations.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/grid_vias.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55

# Repair aims 25% under the slew limit. Slews repaired on the global router's estimate read up to
# 24% higher once extracted, on long nets crossing the partitions on M7 (run top16).
export SLEW_MARGIN = 25
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/release.tcl

# The top has no chains of its own. Its scan flops are cut into one segment at the end of each
# partition chain, sized from the partitions' chain lengths that come with their abstracts.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_segments.tcl
export PARTITION_CHAIN_LENGTHS = $(foreach partition,$(PARTITIONS),$(ABSTRACT_DIR)/$(partition).scan)

# CLOCK TREE
# The H-tree is built before the tree builder, which then builds only the sixth branch and the
# nets behind the top's clock gates. Timing repair waits for the port budgets to follow the tree.
export PRE_CTS_TCL = $(DESIGN_DIR)/htree.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10

# Most of the top's hold paths are its own scan links between neighbouring flops, timed flat. A
# margin of 15 ps, as in the partitions, gave 2,510 hold buffers (8.9% of the cell area, against
# 8%). Flat timing read the top's input paths 2.7 ps worse at FF than the top alone did (run
# top16), so the margin is 8 ps, which took 3.9% at global routing.
export HOLD_SLACK_MARGIN = 8

# ROUTING
# The H-tree keeps to M6 and M7, and its drops onto the port schedulers' clock pins follow guides
# of their own. Global route writes its database even when it overflows, so that a run is judged
# there before detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/clock_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/clock_guides.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# GDS
# The partitions' GDS is merged once their own flow has written it. Until then their cells stay
# empty, and sign-off names the missing layout.
partition_gds = $(wildcard $(PROJECT_ROOT)/build/$1/results/asap7/$1/base/6_final.gds)
export ADDITIONAL_GDS = $(foreach partition,$(PARTITIONS),$(call partition_gds,$(partition)))
no_gds = $(foreach partition,$(PARTITIONS),$(if $(call partition_gds,$(partition)),,$(partition)))
nothing :=
blank := $(nothing) $(nothing)
export GDS_ALLOW_EMPTY = $(subst $(blank),|,$(strip fakeregfile.* $(no_gds)))

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl

# ROUTED ECO
# The partitions' threshold swap, after the top's own ECO: RVT cells of the paths at SS under the
# target become LVT on the routed database. The ECO routes every net again after its repair, and
# in run top25b core_rst_n's new net to the credit inputs went round the tag engine (252 um of
# wire for about 120 um between its pins), so that path read +72.2 ps on the repair's estimate
# and -9.6 ps once routed. Swapping nine cells of it took it to +29.7 ps on that database.
export ECO_SDC_FILE = $(PROJECT_ROOT)/constraints/packet_scheduler.func.sdc
export ECO_SETUP_TARGET_PS = 10
export ECO_HOLD_FLOOR_PS = 8
