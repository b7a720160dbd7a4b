# SIGN-OFF OF EVERY LEVEL
# The partitions are built in one make and the top in a second one, because the abstracts choose
# their source database while the Makefile is read, and only a make started after the partitions'
# final stage sees their 6_final.odb. The sign-off runs and the project's own checks follow in a
# third make with -k, so that every one of them runs even after a miss, and the target fails when
# any of them failed. A sign-off run that ends OPEN exits 0.
LEVELS := $(PARTITIONS) $(TOP)
SIGNOFF_DIR := build/signoff
SIGNOFF_THREADS := 4
SIGNOFF_REPORTS := $(LEVELS:%=$(SIGNOFF_DIR)/%/report.json)

.PHONY: signoff handoff

signoff:
	$(MAKE) --no-print-directory -j2 $(PARTITIONS:%=%-finish)
	$(MAKE) --no-print-directory $(TOP)-finish
	$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_REPORTS) own-checks

$(SIGNOFF_REPORTS): $(SIGNOFF_DIR)/%/report.json: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/$*

# HAND-OFF VIEWS
# Copied from the final databases and the constraints, or written from the top's final database.
# Nothing here starts a flow stage: an input that is missing stops the hand-off, either as a file
# that make has no rule for or by the check in the recipe, which names the target to run.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
MODES := func shift
top_final := $(call results,$(TOP))/6_final

HANDOFF := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib) \
  $(LEVELS:%=$(HANDOFF_DIR)/%.v) $(LEVELS:%=$(HANDOFF_DIR)/%.spef) \
  $(foreach level,$(LEVELS),$(MODES:%=$(HANDOFF_DIR)/$(level).%.sdc)) \
  $(HANDOFF_DIR)/tap_arrivals.rpt

handoff: $(HANDOFF)
	@ls -l $(HANDOFF)

require = test -f $1 || { echo "make handoff: $1 is missing, run make $2"; exit 1; }

# copies
define handoff_copy
$1: $2
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(TOP).gds,$(top_final).gds))
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level).v,$(call results,$(level))/6_final.v)))
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level).spef,$(call results,$(level))/6_final.spef)))
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level).$(mode).sdc,constraints/$(level).$(mode).sdc))))

# The report has a rule of its own, which would start the top's stages, so it is only checked
# here and must be at least as new as the top's final database.
$(HANDOFF_DIR)/tap_arrivals.rpt: $(top_final).odb FORCE
	@$(call require,$(HTREE_REPORT),$(TOP)-htree)
	@test ! $(top_final).odb -nt $(HTREE_REPORT) \
	  || { echo "make handoff: $(HTREE_REPORT) is older than $(top_final).odb, run make $(TOP)-htree"; exit 1; }
	@mkdir -p $(@D)
	cp $(HTREE_REPORT) $@

# abstract of the top
# The same script as the partitions' abstracts, each view in a session of its own. The Liberty
# sessions read the partitions' views at their corner, and an SDC without set_driving_cell, which
# write_timing_model would count into every arc. Their other output, the registers' latency, stays
# in the work folder.
HANDOFF_WORK := $(HANDOFF_DIR)/work

$(HANDOFF_WORK)/$(TOP).model.sdc: constraints/$(TOP).flow.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(TOP).lef: $(top_final).odb flow/$(TOP)/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	PARTITION=$(TOP) PARTITION_ODB=$(CURDIR)/$(top_final).odb VIEW=lef ABSTRACT_OUT=$(CURDIR)/$(HANDOFF_WORK) \
	  $(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/abstract.tcl RUN_LOG_NAME_STEM=handoff_lef
	cp $(HANDOFF_WORK)/$(TOP).lef $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(top_final).odb $(top_final).spef $(HANDOFF_WORK)/$(TOP).model.sdc \
  flow/$(TOP)/abstract.tcl flow/$(TOP)/handoff.tcl $(VIEWS)
	@$(foreach partition,$(PARTITIONS),$(call require,$(ABSTRACT_DIR)/$(partition)_$*.lib,abstracts);)
	PARTITION=$(TOP) PARTITION_ODB=$(CURDIR)/$(top_final).odb \
	  PARTITION_SDC=$(CURDIR)/$(HANDOFF_WORK)/$(TOP).model.sdc VIEW=$* ABSTRACT_OUT=$(CURDIR)/$(HANDOFF_WORK) \
	  $(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/handoff.tcl RUN_LOG_NAME_STEM=handoff_$*
	cp $(HANDOFF_WORK)/$(TOP)_$*.lib $@
