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
export DIE_AREA = 0 0 323.136 190.08
export CORE_AREA = 1.08 1.08 322.056 189.0
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/partitions.tcl
export POST_TAPCELL_TCL = $(DESIGN_DIR)/stations.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/grid_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/release.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl
