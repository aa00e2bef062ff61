# FOUR-STATE SIMULATION
# The simulator runs the bench in four states. The generation flops have no reset, so traffic runs start the block
# from a random state; the idle run starts from unknowns and checks that no control output is unknown after reset.
SIM_DIR = $(BUILD_DIR)/sim
SIM_PERIOD = +period_ns=0.8889
SIM_RANDOM_RUNS = resets ring mbist errors
SIM_SEEDS = 1 2 3
SIM_THREADS ?= 4
SIM_THREAD_ARGS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

.PHONY: sim-xcheck sim-random

sim-xcheck:
	@mkdir -p $(SIM_DIR)
	$(SIM) sim $(SIM_THREAD_ARGS) -f tb/files.f --top cplt_tb --seed 1 +test=idle +seed=1 $(SIM_PERIOD) \
		> $(SIM_DIR)/idle.log 2>&1 || { tail -20 $(SIM_DIR)/idle.log; exit 1; }
	@tail -n 1 $(SIM_DIR)/idle.log | grep -qx 'BENCH PASS' || { tail -20 $(SIM_DIR)/idle.log; exit 1; }
	@echo "four-state idle run: BENCH PASS"

sim-random:
	@mkdir -p $(SIM_DIR)
	@for run in $(SIM_RANDOM_RUNS); do for seed in $(SIM_SEEDS); do \
		log=$(SIM_DIR)/$$run.$$seed.log; \
		$(SIM) sim $(SIM_THREAD_ARGS) -f tb/files.f --top cplt_tb --seed $$seed \
			--two-state=random:$$seed --two-state-module cplt +test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
		echo "$$run from random start $$seed: BENCH PASS"; \
	done; done

# PLANTED-FAULT COPIES
# $(call fault_copy,SED,DIR,LIST) copies rtl/ to DIR, applies SED there and writes DIR/files.f from LIST with rtl/
# replaced by the copy. It fails when SED changes nothing, as a script that no longer matches the RTL plants no fault.
fault_copy = rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/rtl && sed -i -f $(1) $(2)/rtl/*.sv \
	&& { ! diff -r rtl $(2)/rtl > /dev/null || { echo "$(1) changed nothing"; exit 1; }; } \
	&& sed "s|^rtl/|$(2)/rtl/|" $(3) > $(2)/files.f

# TAG GRANT CHECK
# The r64 run ends in a stream of single-line pieces, in which the bench owes a sub-request in every cycle. The run
# must pass on the RTL, and fail on the bench's grant check with a copy of the RTL whose tag pool withholds the grant
# in the cycle after each take.
GRANT_RUN = r64
GRANT_FAULT = tests/cases/tag_grant_bubble.sed
GRANT_FAULT_DIR = $(SIM_DIR)/grant_fault

.PHONY: sim-grant sim-grant-fails

sim-grant:
	@mkdir -p $(SIM_DIR)
	$(SIM) sim $(SIM_THREAD_ARGS) -f tb/files.f --top cplt_tb --seed 1 \
		--two-state=random:1 --two-state-module cplt +test=$(GRANT_RUN) +seed=1 $(SIM_PERIOD) \
		> $(SIM_DIR)/grant.log 2>&1 || { tail -20 $(SIM_DIR)/grant.log; exit 1; }
	@tail -n 1 $(SIM_DIR)/grant.log | grep -qx 'BENCH PASS' || { tail -20 $(SIM_DIR)/grant.log; exit 1; }
	@grep -E '^tag grant: .*, 0 bubbles$$' $(SIM_DIR)/grant.log || { tail -20 $(SIM_DIR)/grant.log; exit 1; }

sim-grant-fails:
	@$(call fault_copy,$(GRANT_FAULT),$(GRANT_FAULT_DIR),tb/files.f)
	$(SIM) sim $(SIM_THREAD_ARGS) -f $(GRANT_FAULT_DIR)/files.f --top cplt_tb --seed 1 \
		--two-state=random:1 --two-state-module cplt +test=$(GRANT_RUN) +seed=1 $(SIM_PERIOD) \
		> $(GRANT_FAULT_DIR)/run.log 2>&1 || true
	@if ! tail -n 1 $(GRANT_FAULT_DIR)/run.log | grep -qx 'BENCH FAIL'; then \
		tail -20 $(GRANT_FAULT_DIR)/run.log; echo "the $(GRANT_RUN) run did not fail on the RTL with the grant bubble"; exit 1; \
	fi
	@grep -m 3 -E '^ERROR $(GRANT_RUN) .*: tag grant bubble' $(GRANT_FAULT_DIR)/run.log \
		|| { tail -20 $(GRANT_FAULT_DIR)/run.log; echo "the $(GRANT_RUN) run failed, but not on the grant check"; exit 1; }
	@echo "the $(GRANT_RUN) run failed on the RTL with the grant bubble"

# TAG LOOP FAULTS
# Two copies of the RTL: one whose tag pool takes a freed tag into the search a cycle late, through the free map,
# and one whose splitter skips an offered tag after each issue. The workload run must fail on the tag pool's and
# the splitter's assertion in turn.
TAG_LOOP_FAULTS = tag_loop_delay:'tag pool: a tag freed while no other was free is not offered' \
	piece_take_late:'splitter: a waiting piece did not take the offered tag'
TAG_LOOP_FAULT_DIR = $(SIM_DIR)/tag_loop_faults

.PHONY: sim-tag-loop-fails

sim-tag-loop-fails:
	@rm -rf $(TAG_LOOP_FAULT_DIR)
	@for fault in $(TAG_LOOP_FAULTS); do \
		name=$${fault%%:*}; message=$${fault#*:}; dir=$(TAG_LOOP_FAULT_DIR)/$$name; \
		$(call fault_copy,tests/cases/$$name.sed,$$dir,tb/files.f) || exit 1; \
		if $(SIM) sim $(SIM_THREAD_ARGS) -f $$dir/files.f --top cplt_tb --seed 1 \
			--two-state=random:1 --two-state-module cplt +test=workload +seed=1 $(SIM_PERIOD) > $$dir/run.log 2>&1; then \
			tail -20 $$dir/run.log; echo "the workload run passed on the RTL with $$name"; exit 1; \
		fi; \
		grep -m 2 -F "$$message" $$dir/run.log \
			|| { tail -20 $$dir/run.log; echo "the workload run failed with $$name, but not on its assertion"; exit 1; }; \
		echo "the workload run failed on the RTL with $$name"; \
	done

# MEMORY BIST FAULT RUNS
# Each run builds the bench with the macro models of tests/cases in place of those of models/. The model of the macro
# whose fail-map bit +bist_fault_macro names plants one fault, at a place drawn from the seed, and prints it. The BIST
# run must then end done with exactly that bit in the TAP's word and STATUS bit 4 set.
BIST_FAULT_FILES = tests/cases/bist_faults.f
BIST_FAULT_SEED ?= 1
BIST_FAULT_MACROS = 0 1 2 3 4 5 6 7 8 9 10 11
BIST_FAULT_RUNS = $(foreach macro,$(BIST_FAULT_MACROS),stuck0:$(macro) stuck1:$(macro)) \
	transition:5 transition:9 transition:10 decoder:2 decoder:8 decoder:11 coupling:7
BIST_FAULT_DIR = $(SIM_DIR)/bist_faults
BIST_FAULT_ARGS = --top cplt_tb --seed $(BIST_FAULT_SEED) +test=bist_fault +seed=$(BIST_FAULT_SEED) $(SIM_PERIOD)

# A run counts only where the fault was planted in exactly one macro, the one named.
bist_fault_planted = [ "$$(grep -c '^bist fault: ' $(1))" = 1 ] && grep -q '^bist fault: .*(fail bit '$(2)')$$' $(1) \
	|| { tail -20 $(1); echo "$(1): the fault was not planted in macro $(2) alone"; exit 1; }

.PHONY: sim-bist-faults sim-bist-faults-fails

sim-bist-faults:
	@rm -rf $(BIST_FAULT_DIR) && mkdir -p $(BIST_FAULT_DIR)
	@start=$$(date +%s); \
	for run in $(BIST_FAULT_RUNS); do \
		kind=$${run%:*}; macro=$${run#*:}; log=$(BIST_FAULT_DIR)/$$kind.$$macro.log; \
		$(SIM) sim $(SIM_THREAD_ARGS) -f $(BIST_FAULT_FILES) $(BIST_FAULT_ARGS) \
			+bist_fault=$$kind +bist_fault_macro=$$macro > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call bist_fault_planted,$$log,$$macro); \
		tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
		grep -E '^bist fault( run)?: ' $$log; \
	done; \
	echo "$(words $(BIST_FAULT_RUNS)) BIST fault runs: BENCH PASS, $$(($$(date +%s) - start)) s"

# PLANTED FAULTS OF THE FAIL MAP
# Each planted fault goes into a copy of the RTL, and the runs listed with it must then fail, on the fail map alone: the
# TAP's word without the bit, and STATUS without BIST failed. With the first, the fail map accumulates only outside a
# run, and every fault run must fail. With the second, the run ends a cycle early and drops the compare of the last
# read, which only the coupling fault's run notices.
BIST_FAULT_MAP_ERRORS = : (BIST fail map [0-9a-f]{3}, expected|STATUS [0-9a-f]{4} after BIST, BIST failed bit 0, expected 1)
BIST_FAULT_OUTSIDE_RUN = tests/cases/bist_fail_map_outside_run.sed
BIST_FAULT_EARLY_END = tests/cases/bist_run_ends_early.sed
BIST_FAULT_LAST_READ_RUNS = coupling:7
BIST_FAULT_PLANTED_DIR = $(SIM_DIR)/bist_faults_planted

define bist_fault_fails
	@$(call fault_copy,$(1),$(2),$(BIST_FAULT_FILES))
	@for run in $(3); do \
		kind=$${run%:*}; macro=$${run#*:}; log=$(2)/$$kind.$$macro.log; \
		$(SIM) sim $(SIM_THREAD_ARGS) -f $(2)/files.f $(BIST_FAULT_ARGS) \
			+bist_fault=$$kind +bist_fault_macro=$$macro > $$log 2>&1 \
			|| { tail -20 $$log; echo "the $$kind run of macro $$macro did not finish"; exit 1; }; \
		$(call bist_fault_planted,$$log,$$macro); \
		tail -n 1 $$log | grep -qx 'BENCH FAIL' \
			|| { tail -20 $$log; echo "the $$kind run of macro $$macro passed with $(1)"; exit 1; }; \
		line=$$(grep -m 1 -E '^ERROR bist_fault .*: BIST fail map [0-9a-f]{3}, expected [0-9a-f]{3}$$' $$log) \
			|| { tail -20 $$log; echo "the $$kind run of macro $$macro failed, but not on the fail map"; exit 1; }; \
		echo "$$kind, macro $$macro: $$line"; \
		! grep -E '^ERROR ' $$log | grep -vE '$(BIST_FAULT_MAP_ERRORS)' \
			|| { echo "the $$kind run of macro $$macro failed on more than the fail map"; exit 1; }; \
	done
	@echo "$(1): $(words $(3)) of $(words $(3)) listed fault runs failed on the fail map"
endef

sim-bist-faults-fails:
	$(call bist_fault_fails,$(BIST_FAULT_OUTSIDE_RUN),$(BIST_FAULT_PLANTED_DIR)/outside_run,$(BIST_FAULT_RUNS))
	$(call bist_fault_fails,$(BIST_FAULT_EARLY_END),$(BIST_FAULT_PLANTED_DIR)/early_end,$(BIST_FAULT_LAST_READ_RUNS))
