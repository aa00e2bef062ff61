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
