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

# Each mode and corner is timed by a single-threaded job, six in all, so THREADS cores leave none of them waiting.
# The output folder is named, because sign-off writes under ./build whatever BUILD_DIR is.
early: place macro-libs
	@mkdir -p $(CHECKS_DIR)
	@cd $(PROJECT_DIR) && $(call signoff_verdict,signoff/cplt.toml -j $(THREADS) --out $(BUILD_DIR)/signoff/cplt.early \
		--early $(PLACED_DEF),$(CHECKS_DIR)/early.log)

# About 14 minutes at full size, so it stays out of CI.
crossings-placed: place macro-libs
	@mkdir -p $(CHECKS_DIR)
	@cd $(PROJECT_DIR) && $(call signoff_verdict,signoff/cplt.toml -D layout=3_place --only crossings,$(CHECKS_DIR)/crossings.log)

# CI
# The function checks and the layout share no files, so they run side by side, each into its own log. The layout
# branch never uses more than the flow's THREADS (8) cores, and the function checks get the other 7 of the runner's 15.
CI_DIR = $(BUILD_DIR)/ci
CI_FUNCTION_JOBS ?= 7
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

# Every step prints its wall time, and a branch stops at its first failure.
ci_step = start=$$(date +%s); status=0; $(2) || status=$$?; \
	echo "ci: $(1) took $$(($$(date +%s) - start)) s"; [ $$status -eq 0 ] || { echo "ci: $(1) failed"; exit 1; }

.PHONY: ci-function ci-flow

ci-function:
	@$(call ci_step,signoff-function,signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --out $(BUILD_DIR)/signoff/cplt \
		--only $(CI_FUNCTION_CHECKS))
	@$(call ci_step,sim-xcheck,$(MAKE) --no-print-directory sim-xcheck)
	@$(call ci_step,sim-xcheck-fails,$(MAKE) --no-print-directory sim-xcheck-fails)
	@$(call ci_step,sim-grant-fails,$(MAKE) --no-print-directory sim-grant-fails)
	@$(call ci_step,sim-tag-loop-fails,$(MAKE) --no-print-directory sim-tag-loop-fails)
	@$(call ci_step,tag-loop-count-fails,$(MAKE) --no-print-directory tag-loop-count-fails)
	@$(call ci_step,sim-bist-faults,$(MAKE) --no-print-directory sim-bist-faults)
	@$(call ci_step,sim-bist-faults-fails,$(MAKE) --no-print-directory sim-bist-faults-fails)

ci-flow:
	@$(call ci_step,place,$(MAKE) --no-print-directory place)
	@$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence)
	@$(call ci_step,early,$(MAKE) --no-print-directory early)
	@$(call ci_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan)
	@$(call ci_step,check-floorplan-fails,$(MAKE) --no-print-directory check-floorplan-fails)

# Both branches run to their end whatever the other does. Their logs are printed in full, then the tail of each
# failed one. A branch passes only on a recorded exit status of 0, so CI fails if either branch did or left none.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@echo "ci: function and flow branches started, logs in $(CI_DIR)"
	@start=$$(date +%s); \
	for branch in function flow; do \
		{ $(MAKE) --no-print-directory ci-$$branch > $(CI_DIR)/$$branch.log 2>&1; echo $$? > $(CI_DIR)/$$branch.status; } & \
	done; \
	wait; \
	for branch in function flow; do echo "ci: $$branch branch"; cat $(CI_DIR)/$$branch.log; done; \
	status=0; \
	for branch in function flow; do \
		[ "$$(cat $(CI_DIR)/$$branch.status)" = 0 ] && continue; \
		status=1; echo "ci: the $$branch branch failed, last lines of its log:"; tail -20 $(CI_DIR)/$$branch.log; \
	done; \
	echo "ci: both branches took $$(($$(date +%s) - start)) s"; \
	exit $$status

# TAG LOOP COUNT
# The assertions of the tag loop run in every bench run. The simulator prints no count of cover hits, so the bench is
# built once more by Verilator with its user coverage, and each bench run of design.json reports how often the loop's
# covers were met. The count script must fail on a coverage file that lacks a cover and on one whose workload run
# never ran out of tags.
TAG_LOOP_DIR = $(BUILD_DIR)/tag_loop
TAG_LOOP_PERIOD = +period_ns=0.8889
tag_loop_runs = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: tag-loop-count tag-loop-count-fails

$(TAG_LOOP_DIR)/obj/bench: $(shell cat tb/files.f)
	@rm -rf $(TAG_LOOP_DIR)/obj && mkdir -p $(TAG_LOOP_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --coverage-user -j $(CHECK_THREADS) \
		--Mdir $(TAG_LOOP_DIR)/obj --top-module cplt_tb -o bench -f tb/files.f > $(TAG_LOOP_DIR)/build.log 2>&1 \
		|| { tail -20 $(TAG_LOOP_DIR)/build.log; exit 1; }

tag-loop-count: $(TAG_LOOP_DIR)/obj/bench
	@rm -f $(TAG_LOOP_DIR)/*.dat $(TAG_LOOP_DIR)/*.run.log
	@for run in $(tag_loop_runs); do \
		name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
		$(TAG_LOOP_DIR)/obj/bench $$(echo $$run | tr ',' ' ') $(TAG_LOOP_PERIOD) +verilator+quiet \
			+verilator+coverage+file+$(TAG_LOOP_DIR)/$$name.dat > $(TAG_LOOP_DIR)/$$name.run.log 2>&1 \
			|| { tail -20 $(TAG_LOOP_DIR)/$$name.run.log; exit 1; }; \
		grep -v '^- ' $(TAG_LOOP_DIR)/$$name.run.log | tail -n 1 | grep -qx 'BENCH PASS' \
			|| { tail -20 $(TAG_LOOP_DIR)/$$name.run.log; exit 1; }; \
		! grep -q 'Assertion failed' $(TAG_LOOP_DIR)/$$name.run.log || { grep -m 3 'Assertion failed' $(TAG_LOOP_DIR)/$$name.run.log; exit 1; }; \
	done
	python3 scripts/tag_loop_counts.py $(foreach run,$(tag_loop_runs),$(subst +,,$(subst $(comma),_,$(run))) \
		$(TAG_LOOP_DIR)/$(subst +,,$(subst $(comma),_,$(run))).dat) | tee $(TAG_LOOP_DIR)/tag_loop.rpt

tag-loop-count-fails:
	@mkdir -p $(TAG_LOOP_DIR)
	@for case in tests/cases/tag_loop_no_cover.dat tests/cases/tag_loop_no_grant.dat; do \
		if python3 scripts/tag_loop_counts.py test=workload $$case > $(TAG_LOOP_DIR)/fails.log 2>&1; then \
			cat $(TAG_LOOP_DIR)/fails.log; echo "the count passed $$case"; exit 1; \
		fi; \
		grep '^miss ' $(TAG_LOOP_DIR)/fails.log || { cat $(TAG_LOOP_DIR)/fails.log; exit 1; }; \
	done
	@echo "the count failed on each bad coverage file"
