# SIGN-OFF OF EVERY LEVEL
# The partitions are built in one make and the top in a second one, because the abstracts choose
# their source database while the Makefile is read, and only a make started after the partitions'
# final stage sees their 6_final.odb. The partitions' sign-off runs go on beside the top's flow,
# on the cores that the top leaves free, so they cannot change its result (its thread count is
# fixed). The top's sign-off and the project's own checks follow, the checks last since flat
# timing reads every level's sign-off netlist. Every run goes on after a miss, and the target
# fails when any failed. A sign-off run that ends OPEN exits 0.
LEVELS := $(PARTITIONS) $(TOP)
SIGNOFF_DIR := build/signoff
SIGNOFF_THREADS.port_scheduler := 4
SIGNOFF_THREADS.tag_engine := 4
SIGNOFF_THREADS.$(TOP) := 8
SIGNOFF_CPUS.port_scheduler ?= 0-3,12-14
SIGNOFF_CPUS.tag_engine ?= 0-3,12-14
SIGNOFF_CPUS.$(TOP) ?= 0-14
SIGNOFF_REPORTS := $(LEVELS:%=$(SIGNOFF_DIR)/%/report.json)
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

.PHONY: signoff handoff

signoff:
	$(MAKE) --no-print-directory -j2 $(PARTITIONS:%=%-finish)
	status=0; \
	$(MAKE) --no-print-directory $(TOP)-finish & top=$$!; \
	$(MAKE) --no-print-directory -k -j2 $(PARTITIONS:%=$(SIGNOFF_DIR)/%/report.json) || status=1; \
	wait $$top || status=1; \
	$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_DIR)/$(TOP)/report.json own-checks || status=1; \
	exit $$status

$(SIGNOFF_REPORTS): $(SIGNOFF_DIR)/%/report.json: FORCE
	taskset -c $(SIGNOFF_CPUS.$*) signoff run signoff/$*.toml -j $(SIGNOFF_THREADS.$*) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$*

# HAND-OFF PACKAGE
# Nothing here starts a flow stage, a sign-off run or a check, so every input must be there
# already, and the input check names the target to run for each one that is missing or stale.
# The runs that built the levels are named on the command line for the manifest, as in
# make handoff HANDOFF_RUNS="port_scheduler=ps9 tag_engine=te11 packet_scheduler=top16".
HANDOFF_DIR ?= build/handoff
HANDOFF_RUNS ?=
HANDOFF_CPUS ?= $(CPUS.$(TOP))
HANDOFF_THREADS ?= $(or $(NUM_CORES.$(TOP)),$(NUM_CORES))
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
SPEF_CORNERS := SS TT FF
FLAT_CORNERS := SS FF
MODES := func shift
FLAT_DIR ?= build/checks/flat
FLAT_SESSIONS := $(foreach mode,$(MODES),$(FLAT_CORNERS:%=$(mode)_%))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
HTREE_SCRIPTS := htree clock_balance clock_layers clock_guides
top_final := $(call results,$(TOP))/6_final
signoff_netlist = $(SIGNOFF_DIR)/$1/layout/final.v
signoff_spef = $(SIGNOFF_DIR)/$1/parasitics/$2.spef

HANDOFF := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib) \
  $(LEVELS:%=$(HANDOFF_DIR)/%.v) \
  $(foreach level,$(LEVELS),$(SPEF_CORNERS:%=$(HANDOFF_DIR)/$(level).%.spef)) \
  $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(FLAT_CORNERS:%=$(HANDOFF_DIR)/$(level).$(mode).%.sdc))) \
  $(HTREE_SCRIPTS:%=$(HANDOFF_DIR)/htree/%.tcl) $(HANDOFF_DIR)/htree/config.mk \
  $(HANDOFF_DIR)/htree/$(TOP).flow.sdc $(HANDOFF_DIR)/tap_arrivals.rpt \
  $(HANDOFF_DIR)/flat_timing/inputs.json \
  $(HANDOFF_DIR)/partition_budgets.rst $(HANDOFF_DIR)/handoff.rst $(HANDOFF_DIR)/sdc_check.txt

.PHONY: handoff-inputs

handoff: handoff-inputs $(HANDOFF) $(HANDOFF_DIR)/package_check.txt $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# INPUTS
# Every missing or stale input is named before the target fails. The partitions' views must come
# from their final databases, each sign-off run must have judged its level's final database, and
# the flat sessions must have read the sign-off runs' netlists and be newer than them.
need = test -e $1 || { echo "make handoff: $1 is missing, run make $2"; status=1; };
need_newer = test -e $1 -a ! $2 -nt $1 || { echo "make handoff: $1 is missing or older than $2, run make $3"; status=1; };

handoff-inputs:
	@status=0; \
	test -n "$(HANDOFF_RUNS)" || { echo "make handoff: name the run of each level, as in HANDOFF_RUNS=\"$(foreach level,$(LEVELS),$(level)=RUN)\""; status=1; }; \
	$(foreach level,$(LEVELS),echo " $(HANDOFF_RUNS) " | grep -q " $(level)=[^ ]" \
	  || { echo "make handoff: HANDOFF_RUNS names no run for $(level)"; status=1; };) \
	$(foreach suffix,odb gds spef,$(call need,$(top_final).$(suffix),$(TOP)-finish)) \
	$(foreach level,$(LEVELS),\
	  $(call need,$(call results,$(level))/6_final.odb,$(level)-finish) \
	  $(call need,$(call signoff_netlist,$(level)),signoff) \
	  $(foreach corner,$(SPEF_CORNERS),$(call need,$(call signoff_spef,$(level),$(corner)),signoff)) \
	  cmp -s $(SIGNOFF_DIR)/$(level)/layout/final.odb $(call results,$(level))/6_final.odb \
	    || { echo "make handoff: $(SIGNOFF_DIR)/$(level) was not run on $(call results,$(level))/6_final.odb, run make signoff"; status=1; };) \
	$(foreach partition,$(PARTITIONS),\
	  $(foreach corner,$(HANDOFF_CORNERS),$(call need,$(ABSTRACT_DIR)/$(partition)_$(corner).lib,abstracts)) \
	  test "$$(head -1 $(ABSTRACT_DIR)/$(partition)_slow.clock 2>/dev/null)" = "source 6_final.odb" \
	    || { echo "make handoff: the views of $(partition) are not of its final database, run make abstracts"; status=1; };) \
	$(foreach view,$(VIEWS),$(call need,$(view),views)) \
	$(foreach session,$(FLAT_SESSIONS),\
	  $(foreach report,setup hold,\
	    $(foreach level,$(LEVELS),$(call need_newer,$(FLAT_DIR)/$(session)/$(report).rpt,$(call signoff_netlist,$(level)),check-flat-timing)))) \
	$(foreach level,$(LEVELS),grep -q "$(CURDIR)/$(call signoff_netlist,$(level))" $(FLAT_DIR)/inputs.json 2>/dev/null \
	  || { echo "make handoff: the flat sessions in $(FLAT_DIR) did not read $(call signoff_netlist,$(level)), run make check-flat-timing"; status=1; };) \
	exit $$status

# COPIES
# The GDS is the top's own, which the flow streams with the partitions' GDS merged in. Netlists
# and parasitics are those of the sign-off runs, which flat timing reads too. Sign-off extracts
# once and writes the same parasitics under each corner's name, and the package keeps all three.
define handoff_copy
$1: $2 | handoff-inputs
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(TOP).gds,$(top_final).gds))
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level).v,$(call signoff_netlist,$(level)))))
$(foreach level,$(LEVELS),$(foreach corner,$(SPEF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level).$(corner).spef,$(call signoff_spef,$(level),$(corner))))))
$(foreach note,partition_budgets handoff,$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(note).rst,doc/$(note).rst)))

# CONSTRAINTS
# Each level's SDC of each mode and corner with the sign-off helper written out, so that a timer
# without the sign-off command reads it. The reference pin is the one that the helper returns in
# an OpenROAD session on the level's final database with the package's SPEF, at that corner alone
# as sign-off reads it. The helper picks another register at each corner, and at the top no single
# register gave both corners' slacks (1.5 ps off on run top21), so each corner has its own file.
# The top's partitions are timed by their views.
handoff_sdc_views.$(TOP) := $(foreach partition,$(PARTITIONS),\
  --liberty SS=$(ABSTRACT_DIR)/$(partition)_slow.lib --liberty FF=$(ABSTRACT_DIR)/$(partition)_fast.lib)

define handoff_sdc
$(HANDOFF_DIR)/$1.$2.$3.sdc: constraints/$1.$2.sdc $(call results,$1)/6_final.odb \
  $(HANDOFF_DIR)/$1.$3.spef scripts/standalone_sdc.py scripts/standalone_sdc.tcl | handoff-inputs
	taskset -c $(HANDOFF_CPUS) $(PYTHON) scripts/standalone_sdc.py --sdc $$< --database $(call results,$1)/6_final.odb \
	  --corner $3 --spef $3=$(HANDOFF_DIR)/$1.$3.spef $(handoff_sdc_views.$1) \
	  --work $(HANDOFF_WORK)/sdc/$1.$2.$3 --out $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Each packaged SDC in OpenSTA on the package's netlist and SPEF, with nothing of the sign-off
# command, against the level's own SDC on its final database, per mode at SS and FF.
HANDOFF_SDCS := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(FLAT_CORNERS:%=$(HANDOFF_DIR)/$(level).$(mode).%.sdc)))
$(HANDOFF_DIR)/sdc_check.txt: $(HANDOFF_SDCS) $(LEVELS:%=$(HANDOFF_DIR)/%.v) \
  $(foreach level,$(LEVELS),$(FLAT_CORNERS:%=$(HANDOFF_DIR)/$(level).%.spef)) \
  $(CHECK_SCRIPTS)/handoff_sdc.py $(CHECK_SCRIPTS)/handoff_sdc.tcl
	taskset -c $(HANDOFF_CPUS) $(PYTHON) $(CHECK_SCRIPTS)/handoff_sdc.py --package $(HANDOFF_DIR) \
	  $(foreach level,$(LEVELS),--level $(level)=$(call results,$(level))/6_final.odb) --modes $(MODES) \
	  --top $(TOP) --abstracts $(ABSTRACT_DIR) --work $(HANDOFF_WORK)/sdc_check --threads $(HANDOFF_THREADS) > $@.new \
	  || { cat $@.new; mv $@.new $@.failed; exit 1; }
	mv $@.new $@
	@cat $@

# The clock scripts are taken from the commit, because the work tree may already hold changes for
# the next run. The manifest names every tracked file that differs from the commit.
define handoff_commit_copy
$1: FORCE | handoff-inputs
	@mkdir -p $$(@D)
	git show HEAD:$2 > $$@
endef
$(foreach script,$(HTREE_SCRIPTS),\
  $(eval $(call handoff_commit_copy,$(HANDOFF_DIR)/htree/$(script).tcl,flow/$(TOP)/$(script).tcl)))
$(eval $(call handoff_commit_copy,$(HANDOFF_DIR)/htree/config.mk,flow/$(TOP)/config.mk))
$(eval $(call handoff_commit_copy,$(HANDOFF_DIR)/htree/$(TOP).flow.sdc,constraints/$(TOP).flow.sdc))

# SESSIONS ON THE TOP'S FINAL DATABASE
# The flow's scripts run in a work folder of the package's own, so that their logs stay out of
# the top's build folder. The top's lock keeps its flow from rewriting the database meanwhile.
handoff_orfs = flock build/$(TOP)/.lock taskset -c $(HANDOFF_CPUS) $(MAKE) -j1 --no-print-directory \
  -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/flow \
  PROJECT_ROOT=$(CURDIR) NUM_CORES=$(HANDOFF_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Tap arrivals at the slow and the fast corner. At each, sta first times every flop in place from
# the package's netlists and extractions alone, and a session on the top's final database then
# adds the taps and the H-tree. That session reads the database from the flow's results folder,
# which is therefore named here. The report's insertion and skew must agree with flat timing.
$(HANDOFF_DIR)/tap_arrivals.rpt: $(top_final).odb $(top_final).spef flow/$(TOP)/tap_report.tcl \
  constraints/$(TOP).func.sdc $(FLAT_CORNERS:%=$(HANDOFF_DIR)/$(TOP).func.%.sdc) $(LEVELS:%=$(HANDOFF_DIR)/%.v) \
  $(foreach level,$(LEVELS),$(FLAT_CORNERS:%=$(HANDOFF_DIR)/$(level).%.spef)) \
  $(FLAT_CORNERS:%=$(FLAT_DIR)/func_%/clock_arrivals.txt) $(CHECK_SCRIPTS)/tap_arrivals.py | handoff-inputs
	@mkdir -p $(HANDOFF_WORK)
	for corner in slow fast; do \
	  TAP_CORNER=$$corner TAP_PACKAGE=$(CURDIR)/$(HANDOFF_DIR) TAP_FLOPS=$(CURDIR)/$(HANDOFF_WORK)/tap_flops_$$corner.txt \
	    taskset -c $(HANDOFF_CPUS) sta -no_splash -threads $(HANDOFF_THREADS) -exit flow/$(TOP)/tap_report.tcl \
	    > $(HANDOFF_WORK)/tap_flops_$$corner.log 2>&1 || { tail -3 $(HANDOFF_WORK)/tap_flops_$$corner.log; exit 1; }; \
	  TAP_CORNER=$$corner TAP_FLOPS=$(CURDIR)/$(HANDOFF_WORK)/tap_flops_$$corner.txt \
	    TAP_OUT=$(CURDIR)/$(HANDOFF_WORK)/tap_arrivals_$$corner.rpt \
	    $(handoff_orfs) run RESULTS_DIR=$(CURDIR)/$(call results,$(TOP)) \
	    RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/tap_report.tcl RUN_LOG_NAME_STEM=tap_report_$$corner || exit 1; \
	done
	test $$(cat $(HANDOFF_WORK)/tap_arrivals_slow.rpt $(HANDOFF_WORK)/tap_arrivals_fast.rpt \
	  | grep -c '6_final.odb, parasitics extracted') -eq 2
	cat $(HANDOFF_WORK)/tap_arrivals_slow.rpt $(HANDOFF_WORK)/tap_arrivals_fast.rpt > $(HANDOFF_WORK)/tap_arrivals.rpt
	$(PYTHON) $(CHECK_SCRIPTS)/tap_arrivals.py --report $(HANDOFF_WORK)/tap_arrivals.rpt --flat $(FLAT_DIR) \
	  > $(HANDOFF_WORK)/tap_check.txt || { cat $(HANDOFF_WORK)/tap_check.txt; exit 1; }
	cat $(HANDOFF_WORK)/tap_arrivals.rpt $(HANDOFF_WORK)/tap_check.txt > $@
	@cat $(HANDOFF_WORK)/tap_check.txt

# The top's abstract, with the same script as the partitions' abstracts and each view in a
# session of its own. The Liberty sessions read the partitions' views at their corner, and an SDC
# without set_driving_cell, which write_timing_model would count into every arc. Their other
# output, the registers' latency, stays in the work folder.
$(HANDOFF_WORK)/$(TOP).model.sdc: constraints/$(TOP).flow.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -n set_driving_cell $@

$(HANDOFF_DIR)/$(TOP).lef: $(top_final).odb flow/$(TOP)/abstract.tcl | handoff-inputs
	@mkdir -p $(HANDOFF_WORK)
	PARTITION=$(TOP) PARTITION_ODB=$(CURDIR)/$(top_final).odb VIEW=lef ABSTRACT_OUT=$(CURDIR)/$(HANDOFF_WORK) \
	  $(handoff_orfs) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/abstract.tcl RUN_LOG_NAME_STEM=handoff_lef
	cp $(HANDOFF_WORK)/$(TOP).lef $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(top_final).odb $(top_final).spef $(HANDOFF_WORK)/$(TOP).model.sdc \
  flow/$(TOP)/abstract.tcl flow/$(TOP)/handoff.tcl | handoff-inputs
	rm -f $(HANDOFF_WORK)/$(TOP)_$*.lib
	PARTITION=$(TOP) PARTITION_ODB=$(CURDIR)/$(top_final).odb \
	  PARTITION_SDC=$(CURDIR)/$(HANDOFF_WORK)/$(TOP).model.sdc VIEW=$* ABSTRACT_OUT=$(CURDIR)/$(HANDOFF_WORK) \
	  $(handoff_orfs) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/handoff.tcl RUN_LOG_NAME_STEM=handoff_$*
	cp $(HANDOFF_WORK)/$(TOP)_$*.lib $@

# FLAT TIMING
# The sessions of make check-flat-timing and the files beside them, copied as that check left
# them. They are not judged again here, because a judge of another version may read them
# differently. The placement estimate that the check runs while a final file is missing stays out.
$(HANDOFF_DIR)/flat_timing/inputs.json: $(FLAT_DIR)/inputs.json \
  $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/setup.rpt $(FLAT_DIR)/$(session)/hold.rpt) \
  | handoff-inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(FLAT_SESSIONS:%=$(FLAT_DIR)/%) $(@D)/
	find $(FLAT_DIR) -maxdepth 1 -type f -exec cp {} $(@D)/ \;

# PACKAGE CHECK
# The GDS opened in KLayout and the LEF in OpenROAD: every cell defined, the register files' cells
# present though empty, each partition with its layout, and the LEF's pins equal to the top's
# netlist ports.
$(HANDOFF_DIR)/package_check.txt: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef \
  $(LEVELS:%=$(HANDOFF_DIR)/%.v) $(CHECK_SCRIPTS)/handoff_package.py
	taskset -c $(HANDOFF_CPUS) $(KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/handoff_package.py --top $(TOP) \
	  --gds $(HANDOFF_DIR)/$(TOP).gds --lef $(HANDOFF_DIR)/$(TOP).lef \
	  $(foreach level,$(TOP) $(PARTITIONS),--netlist $(HANDOFF_DIR)/$(level).v) \
	  $(PARTITIONS:%=--partition %) $(MACROS:%=--empty %) > $@.new \
	  || { cat $@.new; mv $@.new $@.failed; exit 1; }
	mv $@.new $@
	@cat $@

# MANIFEST
# Every file of the package with its size and hash, the commit, the state of the work tree, the
# runs and each level's sign-off verdict. Written again on every make handoff.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF) $(HANDOFF_DIR)/package_check.txt FORCE
	$(PYTHON) scripts/handoff_manifest.py --package $(HANDOFF_DIR) --runs "$(HANDOFF_RUNS)" \
	  --signoff $(SIGNOFF_DIR) --levels $(LEVELS)
