# FOUR-STATE SIMULATION
# The simulator runs the bench in four states. The generation flops have no reset, so traffic runs start the block
# from a random state; the idle run starts from unknowns and checks that no control output is unknown after reset.
SIM_DIR = $(BUILD_DIR)/sim
SIM_PERIOD = +period_ns=0.8889
SIM_RANDOM_RUNS = resets ring mbist errors
SIM_SEEDS = 1 2 3

.PHONY: sim-xcheck sim-random

sim-xcheck:
	@mkdir -p $(SIM_DIR)
	$(SIM) sim -f tb/files.f --top cplt_tb --seed 1 +test=idle +seed=1 $(SIM_PERIOD) > $(SIM_DIR)/idle.log 2>&1 \
		|| { tail -20 $(SIM_DIR)/idle.log; exit 1; }
	@tail -n 1 $(SIM_DIR)/idle.log | grep -qx 'BENCH PASS' || { tail -20 $(SIM_DIR)/idle.log; exit 1; }
	@echo "four-state idle run: BENCH PASS"

sim-random:
	@mkdir -p $(SIM_DIR)
	@for run in $(SIM_RANDOM_RUNS); do for seed in $(SIM_SEEDS); do \
		log=$(SIM_DIR)/$$run.$$seed.log; \
		$(SIM) sim -f tb/files.f --top cplt_tb --seed $$seed --two-state=random:$$seed --two-state-module cplt \
			+test=$$run +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
		echo "$$run from random start $$seed: BENCH PASS"; \
	done; done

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
	$(SIM) sim -f tb/files.f --top cplt_tb --seed 1 --two-state=random:1 --two-state-module cplt \
		+test=$(GRANT_RUN) +seed=1 $(SIM_PERIOD) > $(SIM_DIR)/grant.log 2>&1 || { tail -20 $(SIM_DIR)/grant.log; exit 1; }
	@tail -n 1 $(SIM_DIR)/grant.log | grep -qx 'BENCH PASS' || { tail -20 $(SIM_DIR)/grant.log; exit 1; }
	@grep -E '^tag grant: .*, 0 bubbles$$' $(SIM_DIR)/grant.log || { tail -20 $(SIM_DIR)/grant.log; exit 1; }

sim-grant-fails:
	@rm -rf $(GRANT_FAULT_DIR) && mkdir -p $(GRANT_FAULT_DIR)
	cp -r rtl $(GRANT_FAULT_DIR)/rtl
	sed -i -f $(GRANT_FAULT) $(GRANT_FAULT_DIR)/rtl/*.sv
	@! diff -r rtl $(GRANT_FAULT_DIR)/rtl > /dev/null || { echo "$(GRANT_FAULT) changed nothing"; exit 1; }
	sed 's|^rtl/|$(GRANT_FAULT_DIR)/rtl/|' tb/files.f > $(GRANT_FAULT_DIR)/files.f
	$(SIM) sim -f $(GRANT_FAULT_DIR)/files.f --top cplt_tb --seed 1 --two-state=random:1 --two-state-module cplt \
		+test=$(GRANT_RUN) +seed=1 $(SIM_PERIOD) > $(GRANT_FAULT_DIR)/run.log 2>&1 || true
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
	@rm -rf $(TAG_LOOP_FAULT_DIR) && mkdir -p $(TAG_LOOP_FAULT_DIR)
	@for fault in $(TAG_LOOP_FAULTS); do \
		name=$${fault%%:*}; message=$${fault#*:}; dir=$(TAG_LOOP_FAULT_DIR)/$$name; \
		mkdir -p $$dir && cp -r rtl $$dir/rtl && sed -i -f tests/cases/$$name.sed $$dir/rtl/*.sv; \
		! diff -r rtl $$dir/rtl > /dev/null || { echo "tests/cases/$$name.sed changed nothing"; exit 1; }; \
		sed "s|^rtl/|$$dir/rtl/|" tb/files.f > $$dir/files.f; \
		if $(SIM) sim -f $$dir/files.f --top cplt_tb --seed 1 --two-state=random:1 --two-state-module cplt \
			+test=workload +seed=1 $(SIM_PERIOD) > $$dir/run.log 2>&1; then \
			tail -20 $$dir/run.log; echo "the workload run passed on the RTL with $$name"; exit 1; \
		fi; \
		grep -m 2 -F "$$message" $$dir/run.log \
			|| { tail -20 $$dir/run.log; echo "the workload run failed with $$name, but not on its assertion"; exit 1; }; \
		echo "the workload run failed on the RTL with $$name"; \
	done
