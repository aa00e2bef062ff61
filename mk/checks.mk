# FLOORPLAN AND SCAN
CHECKS_DIR = $(BUILD_DIR)/checks
PLACED_DEF = $(FLOW_RESULTS)/3_place.def

.PHONY: check-floorplan check-floorplan-fails early crossings-placed ci

check-floorplan: place
	PLACED_DEF=$(PLACED_DEF) $(PNR_CHECK) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with planted faults, and name each of them.
check-floorplan-fails: place
	@mkdir -p $(CHECKS_DIR)
	PLACED_DEF=$(PLACED_DEF) FAULTY_DEF=$(CHECKS_DIR)/floorplan_faults.def \
		$(PNR_CHECK) $(PROJECT_DIR)/tests/cases/floorplan_faults.tcl > $(CHECKS_DIR)/floorplan_faults.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/floorplan_faults.log; exit 1; }
	@if PLACED_DEF=$(CHECKS_DIR)/floorplan_faults.def $(PNR_CHECK) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
		> $(CHECKS_DIR)/floorplan_check.log 2>&1; then \
		cat $(CHECKS_DIR)/floorplan_check.log; echo "the floorplan check passed a layout with planted faults"; exit 1; \
	fi
	@grep -E '^(ok|miss) ' $(CHECKS_DIR)/floorplan_check.log
	@while read -r fault; do \
		grep -qF -- "$$fault" $(CHECKS_DIR)/floorplan_check.log || { echo "not reported: $$fault"; exit 1; }; \
	done < $(PROJECT_DIR)/tests/cases/floorplan_faults.txt
	@echo "the floorplan check failed on each planted fault"

# SIGN-OFF BEFORE ROUTING
# Exit status alone is not trusted: the last line must be a verdict that lets the work land. Sign-off reads the macro
# views from build/macro_lib, so those copies are made first.
signoff_verdict = { status=0; signoff run $(1) > $(2) 2>&1 || status=$$?; cat $(2); \
	[ $$status -eq 0 ] && tail -n 1 $(2) | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL) '; }

early: place macro-libs
	@mkdir -p $(CHECKS_DIR)
	@cd $(PROJECT_DIR) && $(call signoff_verdict,signoff/cplt.toml --early $(PLACED_DEF),$(CHECKS_DIR)/early.log)

# About 14 minutes at full size, so it stays out of CI.
crossings-placed: place macro-libs
	@mkdir -p $(CHECKS_DIR)
	@cd $(PROJECT_DIR) && $(call signoff_verdict,signoff/cplt.toml -D layout=3_place --only crossings,$(CHECKS_DIR)/crossings.log)

# CI
ci:
	$(MAKE) signoff-function
	$(MAKE) sim-xcheck
	$(MAKE) sim-xcheck-fails
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
