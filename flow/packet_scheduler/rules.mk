TOP := packet_scheduler
NUM_CORES.$(TOP) := 8
CPUS.$(TOP) ?= 4-11

TOP_STAGES := synth floorplan macros taps grid stitch global_place resize detail_place
TOP_LATE_STAGES := cts global_route route eco finish

.PHONY: $(TOP) abstracts $(TOP_STAGES:%=$(TOP)-%) $(TOP_LATE_STAGES:%=$(TOP)-%) $(TOP)-timing \
  $(TOP)-htree $(TOP)-drop $(TOP)-drop-map $(TOP)-image $(TOP)-route-image $(TOP)-clean

$(TOP): $(TOP)-timing

# PARTITION ABSTRACTS
# A LEF and a Liberty view per corner of each partition, with the clock latency of its flops at
# that corner. They come from the newest of the partition's final, routed, clock tree and placed
# databases, so from the routed one once its flow has written it. A partition that has none yet
# is placed by its own stages first. Each view is written in a session of its own: with several
# corners loaded, every view takes the slow corner's clock to output. The views are written again
# whenever the newest database is another one than theirs. The partition's lock keeps its flow
# from rewriting the database while a view is written. The view sessions take the partition's and
# the top's locks shared, since each only reads the database and writes files of its own, so that
# make -j writes one partition's views side by side (abstracts-NAME); the flow's steps take them
# alone.
ABSTRACT_DIR := build/abstracts
ABSTRACT_CORNERS := slow typical fast
ABSTRACTS := $(foreach partition,$(PARTITIONS),$(ABSTRACT_DIR)/$(partition).lef \
  $(ABSTRACT_DIR)/$(partition).scan $(ABSTRACT_CORNERS:%=$(ABSTRACT_DIR)/$(partition)_%.lib))
ABSTRACT_CLOCKS := $(foreach partition,$(PARTITIONS),$(ABSTRACT_CORNERS:%=$(ABSTRACT_DIR)/$(partition)_%.clock))

# With no database at all, ls would list the working folder, so the list is tested first.
source_candidates = $(wildcard $(foreach stage,6_final 5_route 5_2_route 4_cts 3_place,$(call results,$1)/$(stage).odb))
newest_source = $(if $(call source_candidates,$1),$(firstword $(shell ls -t $(call source_candidates,$1))))
abstract_source = $(or $(call newest_source,$1),$(call results,$1)/3_place.odb)
abstract_inputs = $(or $(call newest_source,$1),$(call stamps,$1)/detail_place.done) \
  $(if $(filter $(notdir $(call abstract_source,$1)),$(shell head -1 $(ABSTRACT_DIR)/$1_slow.clock 2>/dev/null)),,FORCE)

abstracts: $(ABSTRACTS) $(ABSTRACT_CLOCKS)
.PHONY: $(PARTITIONS:%=abstracts-%)
$(foreach partition,$(PARTITIONS),$(eval abstracts-$(partition): $(filter $(ABSTRACT_DIR)/$(partition)%,$(ABSTRACTS) $(ABSTRACT_CLOCKS))))

# The LEF's session also writes the length of each of the partition's scan chains.
define abstract_rules
$(ABSTRACT_DIR)/$1.lef $(ABSTRACT_DIR)/$1.scan &: $(call abstract_inputs,$1) flow/$(TOP)/abstract.tcl
	@mkdir -p $(ABSTRACT_DIR) build/$(TOP)
	PARTITION=$1 PARTITION_ODB=$(CURDIR)/$(call abstract_source,$1) VIEW=lef \
	  ABSTRACT_OUT=$(CURDIR)/$(ABSTRACT_DIR) \
	  flock -s build/$1/.lock flock -s build/$(TOP)/.lock $(call orfs_call,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$1_lef
	test -s $(ABSTRACT_DIR)/$1.scan

# The partition's flow SDC leaves scan_enable free, so the views keep the shift arcs. It must
# set no driving cell, which write_timing_model would count into every arc.
$(ABSTRACT_DIR)/$1_%.lib $(ABSTRACT_DIR)/$1_%.clock: $(call abstract_inputs,$1) \
  constraints/$1.flow.sdc flow/$(TOP)/abstract.tcl $(VIEWS)
	@mkdir -p $(ABSTRACT_DIR) build/$(TOP)
	@! grep -n set_driving_cell constraints/$1.flow.sdc
	PARTITION=$1 PARTITION_ODB=$(CURDIR)/$(call abstract_source,$1) \
	  PARTITION_SDC=$(CURDIR)/constraints/$1.flow.sdc VIEW=$$* ABSTRACT_OUT=$(CURDIR)/$(ABSTRACT_DIR) \
	  flock -s build/$1/.lock flock -s build/$(TOP)/.lock $(call orfs_call,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$1_$$*
endef

$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rules,$(partition))))

# STAGES
# The same stages and content keys as the partitions, after the abstracts.
$(call stamps,$(TOP))/vars.sh: $(VIEWS) $(ABSTRACTS) FORCE
	@mkdir -p $(call stamps,$(TOP))
	@$(call orfs,$(TOP)) vars >/dev/null
	@cmp -s build/$(TOP)/objects/asap7/$(TOP)/base/vars.sh $@ \
	  || cp build/$(TOP)/objects/asap7/$(TOP)/base/vars.sh $@

$(foreach stage,$(TOP_STAGES),$(eval $(call stage_rules,$(TOP),$(stage))))

# CLOCK TREE, ROUTING AND GDS
# Each of these stages reruns when the stage before it, or one of the files that it reads, is
# newer than its own stamp.
top_done = $(call stamps,$(TOP))/$1.done

# The partitions' stage summary (timing at SS and FF, clock arrivals, cells) follows the tree,
# global routing and the final stage.
top_summary = REPORT_STAGE=$1 $(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl \
  RUN_LOG_NAME_STEM=$1_report && cat $(call reports,$(TOP))/$1_summary.txt

$(call top_done,cts): $(call top_done,detail_place) $(ABSTRACT_CLOCKS) constraints/$(TOP).flow.sdc \
  flow/$(TOP)/config.mk flow/$(TOP)/htree.tcl flow/$(TOP)/clock_balance.tcl \
  flow/$(TOP)/clock_buffer.tcl flow/$(TOP)/clock_layers.tcl
	$(call orfs,$(TOP)) do-4_1_cts do-4_cts
	$(call top_summary,cts)
	@touch $@

$(call top_done,global_route): $(call top_done,cts) flow/$(TOP)/clock_layers.tcl \
  flow/$(TOP)/clock_guides.tcl
	$(call orfs,$(TOP)) do-5_1_grt
	$(call top_summary,global_route)
	@touch $@

$(call top_done,route): $(call top_done,global_route)
	$(call orfs,$(TOP)) do-5_2_route
	@touch $@

# ECO
# The router's own database is kept as 5_2_route_dr.odb. The ECO reads it, repairs on the
# extraction and writes 5_2_route.odb, so it can run again without routing again.
top_results = $(call results,$(TOP))
$(top_results)/5_2_route_dr.odb: $(call top_done,route)
	cp $(top_results)/5_2_route.odb $@

# The threshold swap of the partitions then runs on the routed and filled result
# (5_route_dr.odb), since the ECO's repair saw new nets on placement estimates only.
$(call top_done,eco): $(top_results)/5_2_route_dr.odb flow/$(TOP)/route_eco.tcl \
  flow/$(TOP)/clock_buffer.tcl flow/$(TOP)/late_flops.tcl flow/common/route_eco.tcl \
  flow/common/route_eco_apply.tcl flow/common/supply_vias.tcl
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(call orfs,$(TOP)) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(top_results)/5_route.odb $(top_results)/5_route_dr.odb
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco_apply.tcl \
	  RUN_LOG_NAME_STEM=5_4_route_eco_apply
	@touch $@

# The partitions' GDS, where their flow has written it, is merged into the top's.
$(call top_done,finish): $(call top_done,eco) flow/$(TOP)/layer_rc.tcl \
  $(wildcard $(foreach partition,$(PARTITIONS),$(call results,$(partition))/6_final.gds))
	$(call orfs,$(TOP)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call top_summary,final)
	@touch $@

$(foreach stage,$(TOP_LATE_STAGES),$(eval $(TOP)-$(stage): $(call top_done,$(stage))))

# TAP ARRIVALS
# The H-tree's arrival at each partition's clock pin, at the slow and the fast corner, in one
# session each, from the latest database: extracted after the final stage, else estimated from
# the placement after the tree.
HTREE_DIR := build/htree
HTREE_REPORT := $(HTREE_DIR)/tap_arrivals.rpt

$(HTREE_REPORT): $(call top_done,cts) $(wildcard $(call top_done,finish)) $(ABSTRACT_CLOCKS) \
  flow/$(TOP)/tap_report.tcl constraints/$(TOP).func.sdc
	@mkdir -p $(HTREE_DIR)
	for corner in slow fast; do \
	  TAP_CORNER=$$corner TAP_OUT=$(CURDIR)/$(HTREE_DIR)/tap_arrivals_$$corner.rpt \
	    $(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/tap_report.tcl \
	    RUN_LOG_NAME_STEM=tap_report_$$corner || exit 1; \
	done
	cat $(HTREE_DIR)/tap_arrivals_slow.rpt $(HTREE_DIR)/tap_arrivals_fast.rpt > $@

$(TOP)-htree: $(HTREE_REPORT)
	@cat $(HTREE_REPORT)

# PLACEMENT REPORT
# Slow corner, functional mode, partitions by their slow views.
$(call stamps,$(TOP))/timing.key: $(call stamps,$(TOP))/vars.sh FORCE \
  | $(call stamps,$(TOP))/detail_place.done
	@$(call stamp,$(TOP),timing)

$(call stamps,$(TOP))/timing.done: $(call stamps,$(TOP))/timing.key
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placement.tcl RUN_LOG_NAME_STEM=placement_report
	@touch $@

$(TOP)-timing: $(call stamps,$(TOP))/timing.done
	@cat $(call reports,$(TOP))/placement_summary.txt

# Static drop at placement, from the top's own cells only (estimate).
$(TOP)-drop: $(call stamps,$(TOP))/detail_place.done
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/drop.tcl RUN_LOG_NAME_STEM=drop

# STATIC DROP MAP
# The solver's node voltages from the last sign-off run, drawn over the final database's die and
# partitions with the bumps of the sign-off configuration. The sign-off run is not started here.
DROP_RUN := build/signoff/$(TOP)
DROP_MAP := build/$(TOP)/$(TOP)_drop.png

$(DROP_MAP): $(call results,$(TOP))/6_final.odb $(wildcard $(DROP_RUN)/ir/*.voltage.csv) \
  signoff/$(TOP).toml signoff/$(TOP).limits.toml flow/$(TOP)/drop_map.py
	taskset -c $(CPUS.$(TOP)) $(OPENROAD) -python -no_splash -exit flow/$(TOP)/drop_map.py \
	  --run $(DROP_RUN) --db $(call results,$(TOP))/6_final.odb --config signoff/$(TOP).toml --out $@

$(TOP)-drop-map: $(DROP_MAP)

# The picture for runs/ is drawn from the database, since the GUI cannot write images here.
$(TOP)-image: $(call stamps,$(TOP))/timing.done
	$(OPENROAD) -python -no_splash -exit flow/$(TOP)/picture.py \
	  $(call results,$(TOP))/3_place.odb build/$(TOP)/$(TOP)_placed.svg
	convert build/$(TOP)/$(TOP)_placed.svg -colors 16 \
	  -set comment "Generated by make $(TOP)-image from flow/$(TOP)/picture.py" runs/$(TOP)_placed.png
	@ls -l runs/$(TOP)_placed.png

# The routed top, and its H-tree over faded cells, drawn the same way.
$(TOP)-route-image: $(call top_done,finish)
	$(OPENROAD) -python -no_splash -exit flow/$(TOP)/picture.py \
	  $(call results,$(TOP))/6_final.odb build/$(TOP)/$(TOP)_routed.svg
	convert build/$(TOP)/$(TOP)_routed.svg -colors 16 \
	  -set comment "Generated by make $(TOP)-route-image from flow/$(TOP)/picture.py" runs/$(TOP)_routed.png
	$(OPENROAD) -python -no_splash -exit flow/$(TOP)/picture.py \
	  $(call results,$(TOP))/6_final.odb build/$(TOP)/$(TOP)_clock.svg clock
	convert build/$(TOP)/$(TOP)_clock.svg -colors 64 \
	  -set comment "Generated by make $(TOP)-route-image from flow/$(TOP)/picture.py" runs/$(TOP)_clock.png
	@ls -l runs/$(TOP)_routed.png runs/$(TOP)_clock.png

$(TOP)-clean:
	rm -rf build/$(TOP) $(ABSTRACT_DIR) $(HTREE_DIR)
