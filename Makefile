FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PYTHON := python3
OPENROAD := openroad

PARTITIONS := port_scheduler tag_engine

# Each partition runs on cores of its own, so both can run side by side (make -j2). The thread
# count of each level is fixed, because detailed routing gives another result at another count.
NUM_CORES.port_scheduler := 4
NUM_CORES.tag_engine := 8
CPUS.port_scheduler ?= 0-3
CPUS.tag_engine ?= 4-11

# The platform assigns DONT_USE_CELLS itself, so only the command line can extend it. DFFHQx4 has
# no scan twin, and the scan swap needs every flop to be a DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

MACROS := fakeregfile_128x64 fakeregfile_64x64
VIEWS := $(MACROS:%=build/views/%.lib)

# A lock per partition keeps two make runs from working in one build folder at once, and the
# flow's steps run one at a time even under make -j, because a stage's copy steps (2_floorplan.odb,
# 3_place.odb) must follow the step they copy. A session that only reads a build folder and
# writes files of its own (a partition's abstract views) takes the lock shared, with orfs_call.
orfs_call = taskset -c $(CPUS.$1) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk WORK_HOME=$(CURDIR)/build/$1 PROJECT_ROOT=$(CURDIR) \
  NUM_CORES=$(NUM_CORES.$1) DONT_USE_CELLS='$(DONT_USE_CELLS)'
orfs = flock build/$1/.lock $(orfs_call)

results = build/$1/results/asap7/$1/base
stamps = build/$1/stamps
reports = build/$1/reports/asap7/$1/base
logs = build/$1/logs/asap7/$1/base

.PHONY: all partitions views FORCE
all: partitions

partitions: $(PARTITIONS:%=%-timing)

# MACRO VIEWS
# Rewritten only when their content changes, so their dates follow their content.
views: $(VIEWS)
$(VIEWS) &: FORCE
	@$(PYTHON) scripts/macro_views.py --out build/views $(MACROS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib)

# STAGES
# A stage reruns when the key of its inputs changes: the content of the results it starts from,
# of its scripts and views, and the values of the flow variables it reads.
STAGES := synth floorplan macros taps grid stitch global_place resize detail_place cts global_route \
  route eco finish

steps.synth := do-yosys-canonicalize do-yosys do-1_synth
steps.floorplan := do-2_1_floorplan
steps.macros := do-2_2_floorplan_macro
steps.taps := do-2_3_floorplan_tapcell
steps.grid := do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
steps.stitch := do-3_1_place_gp_skip_io do-3_2_place_iop
steps.global_place := do-3_3_place_gp
steps.resize := do-3_4_place_resized
steps.detail_place := do-3_5_place_dp do-3_place do-3_place.sdc
steps.cts := do-4_1_cts do-4_cts
steps.global_route := do-5_1_grt
steps.route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
steps.eco := run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
steps.finish := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

previous.synth :=
previous.floorplan := synth
previous.macros := floorplan
previous.taps := macros
previous.grid := taps
previous.stitch := grid
previous.global_place := stitch
previous.resize := global_place
previous.detail_place := resize
previous.cts := detail_place
previous.global_route := cts
previous.route := global_route
previous.eco := route
previous.finish := eco
previous.timing := detail_place

# The routed ECO starts from the router's database, kept apart, and writes 5_route.odb, so that it
# can run again without routing again.
after.route = cp $(call results,$1)/5_route.odb $(call results,$1)/5_route_dr.odb
after.eco = $(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco_apply.tcl \
  RUN_LOG_NAME_STEM=5_4_route_eco_apply

stamp = $(PYTHON) scripts/flow_stamp.py --stage $2 --vars $(call stamps,$1)/vars.sh \
  --results $(call results,$1) --root $(CURDIR) --out $(call stamps,$1)/$2.key

# STAGE REPORTS
# Timing at SS and FF in func with the sign-off SDC, clock arrivals, hold buffers and cells, after
# the tree (placement parasitics), after global routing (the router's estimate) and at the end
# (extracted). Each reruns when its database or the report changes.
REPORTS := cts global_route final
report_stage.cts := cts
report_stage.global_route := global_route
report_stage.final := finish

# PICTURES
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LEFS.port_scheduler := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(MACROS:%=$(LEF_DIR)/%.lef)
LEFS.tag_engine := $(LEFS.port_scheduler)
IMAGE_WIDTH.port_scheduler := 560
IMAGE_WIDTH.tag_engine := 300

# TARGETS BY PARTITION
define partition_rules
.PHONY: $1 $(STAGES:%=$1-%) $1-timing $1-check $1-image $1-size $1-signoff $1-clean

$1: $1-timing

$(call stamps,$1)/vars.sh: $(VIEWS) FORCE
	@mkdir -p $(call stamps,$1)
	@$(call orfs,$1) vars >/dev/null
	@cmp -s build/$1/objects/asap7/$1/base/vars.sh $$@ || cp build/$1/objects/asap7/$1/base/vars.sh $$@

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$1,$(stage))))

$(call stamps,$1)/timing.key: $(call stamps,$1)/vars.sh FORCE | $(call stamps,$1)/detail_place.done
	@$(call stamp,$1,timing)

$(call stamps,$1)/timing.done: $(call stamps,$1)/timing.key
	$(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placement.tcl RUN_LOG_NAME_STEM=placement_report
	@touch $$@

$1-timing: $(call stamps,$1)/timing.done
	@cat $(call reports,$1)/placement_summary.txt

$(foreach report,$(REPORTS),$(eval $(call report_rules,$1,$(report))))

$1-cts $1-global_route: $1-%: $(call stamps,$1)/%_timing.done
	@cat $(call reports,$1)/$$*_summary.txt

$1-route:
	@grep -h 'Number of violations' $(call logs,$1)/5_2_route.log | tail -1

$1-finish: $(call stamps,$1)/final_timing.done
	@cat $(call reports,$1)/final_summary.txt

# Sign-off of the final database takes the better part of an hour, so start it in the background.
$1-signoff: $(call stamps,$1)/finish.done
	signoff run signoff/$1.toml -j 4 --out build/signoff_$1

$1-check: $(call stamps,$1)/timing.done
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --partition $1 \
	  --floorplan $(call results,$1)/2_floorplan.odb --placed $(call results,$1)/3_place.odb \
	  --vars $(call stamps,$1)/vars.sh

# The flow writes a DEF only when none is there, so the old one goes first.
$1-image: $(call stamps,$1)/timing.done
	rm -f $(call results,$1)/3_place.odb.def
	$(call orfs,$1) 3_place.odb.def
	LEFS="$(LEFS.$1)" DEF=$(call results,$1)/3_place.odb.def IMAGE=build/$1/$1_placed.png WIDTH=$(IMAGE_WIDTH.$1) \
	  klayout -zz -r scripts/layout_image.py
	@ls -l build/$1/$1_placed.png

$1-size: $(call stamps,$1)/synth.done
	$(PYTHON) scripts/partition_size.py --partition $1 --report build/$1/reports/asap7/$1/base/synth_stat.txt

$1-clean:
	rm -rf build/$1
endef

define report_rules
$(call stamps,$1)/$2_timing.key: $(call stamps,$1)/vars.sh FORCE | $(call stamps,$1)/$(report_stage.$2).done
	@$(call stamp,$1,$2_timing)

$(call stamps,$1)/$2_timing.done: $(call stamps,$1)/$2_timing.key
	REPORT_STAGE=$2 $(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl \
	  RUN_LOG_NAME_STEM=$2_report
	@touch $$@
endef

define stage_rules
$(call stamps,$1)/$2.key: $(call stamps,$1)/vars.sh FORCE $(if $(previous.$2),| $(call stamps,$1)/$(previous.$2).done)
	@$(call stamp,$1,$2)

$(call stamps,$1)/$2.done: $(call stamps,$1)/$2.key
	$(call orfs,$1) $(steps.$2)
	$(call after.$2,$1)
	@touch $$@

$1-$2: $(call stamps,$1)/$2.done
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

FORCE:

# TOP LEVEL
-include flow/packet_scheduler/rules.mk

# PROJECT CHECKS
.PHONY: test
test:
	$(PYTHON) scripts/run_tests.py

-include scripts/checks.mk
-include scripts/signoff.mk
