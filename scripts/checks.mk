# PROJECT CHECKS
# The targets that sign-off does not measure, on the latest database of each level: routed once
# it exists, placed until then. Builds go to build/checks/.
CHECKS := scan flat-timing clock cell-mix floorplan-targets latency
CHECK_THREADS := 4
CHECK_SCRIPTS := scripts/checks

.PHONY: own-checks own-checks-cases flat-sessions $(CHECKS:%=check-%)

# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	@$(MAKE) -k --no-print-directory $(CHECKS:%=check-%)

check-scan:
	$(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --level port_scheduler --threads $(CHECK_THREADS)
	$(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --level tag_engine --chains 4 --threads $(CHECK_THREADS)
	$(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --level packet_scheduler --threads $(CHECK_THREADS)

# One OpenSTA session a mode and corner serves both the slack and the clock checks.
flat-sessions:
	$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --run --threads $(CHECK_THREADS)

check-flat-timing: flat-sessions
	$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py

check-clock: flat-sessions
	$(PYTHON) $(CHECK_SCRIPTS)/clock_targets.py

check-cell-mix:
	$(OPENROAD) -python -no_splash -exit $(CHECK_SCRIPTS)/cell_mix.py

check-floorplan-targets:
	$(OPENROAD) -python -no_splash -exit $(CHECK_SCRIPTS)/floorplan_targets.py

check-latency:
	$(PYTHON) $(CHECK_SCRIPTS)/latency.py --threads $(CHECK_THREADS)

# Each check must fail on its bad inputs in tests/cases/, for the reason that the case is built for.
own-checks-cases:
	$(PYTHON) $(CHECK_SCRIPTS)/cases.py --threads $(CHECK_THREADS)
