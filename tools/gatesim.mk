# GATE-LEVEL SIMULATION
# The routed netlist runs in the simulator with the kit's cell models and the macro models, timing checks off.
GATESIM_NETLIST ?= $(FLOW_RESULTS)/6_final.v
GATESIM_CHAINS ?= $(FLOW_RESULTS)/4_cts.scan_chains.tsv
GATESIM_DIR = $(BUILD_DIR)/gatesim
GATESIM_THREADS ?= 4
GATESIM_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
GATESIM_CELLS = $(GATESIM_DIR)/cells/asap7_cells.v
GATESIM_OPTIONS = --timescale 1ns/1ps -nospecify --threads $(GATESIM_THREADS)
GATESIM_SIM = $(SIM) sim $(GATESIM_OPTIONS) -f tb/netlist_files.f $(GATESIM_CELLS)

.PHONY: gatesim-shift gatesim-shift-fails gatesim-bist sim-xcheck-fails

gatesim_inputs = @for input in $(1); do test -f $$input || { echo "$$input is missing"; exit 1; }; done
gatesim_pass = tail -n 1 $(1) | grep -qx 'BENCH PASS' || { tail -20 $(1); exit 1; }

# CELL MODELS
# The kit's models carry the RVT suffix, and each file repeats the same primitives. The run-time copy keeps the RVT
# cells, adds renamed ones for the LVT and SLVT libraries of the netlist, and keeps the first copy of each primitive.
$(GATESIM_CELLS): $(GATESIM_CELL_MODELS)
	@mkdir -p $(@D)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done \
		| awk '/^primitive /{skip = ($$2 in seen); seen[$$2] = 1} !skip {print} /^endprimitive/ {skip = 0}' > $@.new
	mv $@.new $@

# SCAN SHIFT
gatesim-shift: $(GATESIM_CELLS)
	$(call gatesim_inputs,$(GATESIM_NETLIST) $(GATESIM_CHAINS))
	@mkdir -p $(GATESIM_DIR)
	$(GATESIM_SIM) $(GATESIM_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb +chains=$(GATESIM_CHAINS) \
		> $(GATESIM_DIR)/shift.log 2>&1 || { tail -20 $(GATESIM_DIR)/shift.log; exit 1; }
	@$(call gatesim_pass,$(GATESIM_DIR)/shift.log)
	@grep -E '^[0-9]+ of [0-9]+ chains' $(GATESIM_DIR)/shift.log

# One chain is cut and two flops of another are swapped in a copy of the netlist. The shift run must fail and name
# exactly those chains.
gatesim-shift-fails: $(GATESIM_CELLS)
	$(call gatesim_inputs,$(GATESIM_NETLIST) $(GATESIM_CHAINS))
	@mkdir -p $(GATESIM_DIR)
	tclsh tests/cases/scan_chain_faults.tcl $(GATESIM_NETLIST) $(GATESIM_CHAINS) $(GATESIM_DIR)/shift_faults.v
	$(GATESIM_SIM) $(GATESIM_DIR)/shift_faults.v tb/scan_shift_tb.sv --top scan_shift_tb +chains=$(GATESIM_CHAINS) \
		> $(GATESIM_DIR)/shift_faults.log 2>&1 || { tail -20 $(GATESIM_DIR)/shift_faults.log; exit 1; }
	@if tail -n 1 $(GATESIM_DIR)/shift_faults.log | grep -qx 'BENCH PASS'; then \
		cat $(GATESIM_DIR)/shift_faults.log; echo "the shift run passed a netlist with broken chains"; exit 1; \
	fi
	@grep -E '^ERROR|chains shift' $(GATESIM_DIR)/shift_faults.log
	@while read -r line; do \
		grep -qF -- "$$line" $(GATESIM_DIR)/shift_faults.log || { echo "not reported: $$line"; exit 1; }; \
	done < tests/cases/scan_chain_faults.txt
	@echo "the shift run failed on the broken chains and on no other"

# MEMORY BIST
# From all-unknown flops the run passes only when the test clock toggles through the resets at their minimum
# lengths: with it stopped, the TAP's status handshake (request, its test-clock synchronizer and the core-clock
# acknowledge synchronizer) keeps the unknown for good, where silicon settles from any value. The tag generations
# have no reset by design, so that run leaves out the reads. The random starts run the reads, and together they start
# each unreset stage of the status loops at both values, which the probe prints and the target checks.
GATESIM_BIST_SEEDS ?= 1 2 3 4 5 6 7 8
GATESIM_BIST_PROBE = tb/netlist_start_probe.sv --top netlist_start_probe

.PHONY: gatesim-bist-unknown-fails

gatesim-bist: $(GATESIM_CELLS)
	$(call gatesim_inputs,$(GATESIM_NETLIST))
	@mkdir -p $(GATESIM_DIR)
	@for seed in $(GATESIM_BIST_SEEDS); do \
		log=$(GATESIM_DIR)/bist.$$seed.log; \
		$(GATESIM_SIM) $(GATESIM_NETLIST) $(GATESIM_BIST_PROBE) --top cplt_tb -initreg random:$$seed --seed $$seed \
			+test=mbist +seed=$$seed $(SIM_PERIOD) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call gatesim_pass,$$log); \
		grep '^mbist: done' $$log; \
		echo "memory BIST on the netlist from random start $$seed: BENCH PASS"; \
	done
	@cat $(foreach seed,$(GATESIM_BIST_SEEDS),$(GATESIM_DIR)/bist.$(seed).log) | python3 scripts/start_values.py
	@log=$(GATESIM_DIR)/bist.unknown.log; \
	$(GATESIM_SIM) $(GATESIM_NETLIST) --top cplt_tb --seed 1 +test=mbist +seed=1 +min_resets +no_reads \
		$(SIM_PERIOD) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	$(call gatesim_pass,$$log); \
	grep '^mbist: done' $$log; \
	echo "memory BIST on the netlist from all-unknown flops, resets at minimum length: BENCH PASS"

# The same start from unknowns with the test clock stopped through the resets must fail on an unknown status word,
# and one random start alone must leave stages that start at one value only.
gatesim-bist-unknown-fails: gatesim-bist
	$(call gatesim_inputs,$(GATESIM_NETLIST))
	@mkdir -p $(GATESIM_DIR)
	@log=$(GATESIM_DIR)/bist.unknown_stopped.log; \
	$(GATESIM_SIM) $(GATESIM_NETLIST) --top cplt_tb --seed 1 +test=mbist +seed=1 +no_reads \
		$(SIM_PERIOD) > $$log 2>&1; \
	if tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
		echo "the run with the test clock stopped through reset passed"; exit 1; fi; \
	grep -m 1 -E 'ERROR .*status [0-9a-fA-F]*[xX]' $$log \
		|| { tail -20 $$log; echo "the run failed, but not on an unknown status word"; exit 1; }
	@first=$(firstword $(GATESIM_BIST_SEEDS)); \
	if python3 scripts/start_values.py < $(GATESIM_DIR)/bist.$$first.log; then \
		echo "one random start passed the start-value check"; exit 1; fi
	@echo "the start from unknowns failed with the test clock stopped, and one start alone failed the value check"

# MEMORY BIST FAULT RUNS
# The fault runs of sim.mk on the netlist, whose macros get the faulty models of tests/cases. Each starts from random
# flops, as the random starts of gatesim-bist do.
GATESIM_FAULT_DIR = $(GATESIM_DIR)/bist_faults
GATESIM_FAULT_SIM = $(SIM) sim $(GATESIM_OPTIONS) -f tests/cases/bist_faults_netlist.f $(GATESIM_CELLS)

.PHONY: gatesim-bist-faults

gatesim-bist-faults: $(GATESIM_CELLS)
	$(call gatesim_inputs,$(GATESIM_NETLIST))
	@rm -rf $(GATESIM_FAULT_DIR) && mkdir -p $(GATESIM_FAULT_DIR)
	@start=$$(date +%s); \
	for run in $(BIST_FAULT_RUNS); do \
		kind=$${run%:*}; macro=$${run#*:}; log=$(GATESIM_FAULT_DIR)/$$kind.$$macro.log; \
		$(GATESIM_FAULT_SIM) $(GATESIM_NETLIST) -initreg random:$(BIST_FAULT_SEED) $(BIST_FAULT_ARGS) +bist_fault=$$kind \
			+bist_fault_macro=$$macro > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		$(call bist_fault_planted,$$log,$$macro); \
		$(call gatesim_pass,$$log); \
		grep -E '^bist fault( run)?: ' $$log; \
	done; \
	echo "$(words $(BIST_FAULT_RUNS)) BIST fault runs on the netlist: BENCH PASS, $$(($$(date +%s) - start)) s"

# FOUR-STATE CHECK ON A PLANTED FAULT
# sim-xcheck runs unchanged on a copy of the tree whose RTL lost the reset of cpl_out_pw_query_valid, and must fail
# on that output.
XCHECK_FAULT = tests/cases/query_valid_reset_removed.sed
XCHECK_FAULT_DIR = $(GATESIM_DIR)/xcheck_fault

sim-xcheck-fails:
	@$(call fault_copy,$(XCHECK_FAULT),$(XCHECK_FAULT_DIR),tb/files.f)
	@for item in $$(ls $(PROJECT_DIR) | grep -vx 'rtl\|build'); do ln -s $(PROJECT_DIR)/$$item $(XCHECK_FAULT_DIR)/$$item; done
	@if $(MAKE) -C $(XCHECK_FAULT_DIR) sim-xcheck BUILD_DIR=$(XCHECK_FAULT_DIR)/build > $(XCHECK_FAULT_DIR)/make.log 2>&1; then \
		cat $(XCHECK_FAULT_DIR)/make.log; echo "sim-xcheck passed the RTL without the reset"; exit 1; \
	fi
	@grep -E '(core in reset|control output unknown after reset): .*query x' $(XCHECK_FAULT_DIR)/make.log \
		|| { tail -20 $(XCHECK_FAULT_DIR)/make.log; echo "sim-xcheck failed, but not on the query output"; exit 1; }
	@echo "sim-xcheck failed on the RTL without the reset of cpl_out_pw_query_valid"
