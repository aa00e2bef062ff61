# IR MAP
IR_DIR ?= $(BUILD_DIR)/signoff/cplt/ir
IR_POWER_DIR ?= $(abspath $(IR_DIR)/../power)
IR_DEF ?= $(FLOW_RESULTS)/6_final.def
IR_LOAD_FACTOR ?= 1.25
IR_STRAP_LAYERS ?= M8 M9
IR_FAULTS = $(BUILD_DIR)/checks/ir_map_faults

IR_MAP = python3 $(PROJECT_DIR)/scripts/ir_map.py --run $(RUN_LABEL) --def $(IR_DEF) \
	--sources $(FLOW_DIR)/power_sources.toml --limits $(PROJECT_DIR)/signoff/cplt.limits.toml \
	--load-factor $(IR_LOAD_FACTOR) --bump-pad $(BUMP_PAD) --strap-layers $(IR_STRAP_LAYERS) \
	--physical-cells $(FILL_CELLS) $(TAP_CELL)

.PHONY: ir-map ir-map-fails

ir-map:
	$(IR_MAP) --ir-dir $(IR_DIR) --power-dir $(IR_POWER_DIR) --output-dir $(PROJECT_DIR)/doc

# The map must refuse each bad input and name the fault.
ir-map-fails:
	@rm -rf $(IR_FAULTS) && mkdir -p $(IR_FAULTS)
	python3 $(PROJECT_DIR)/tests/cases/ir_map_faults.py $(IR_DIR) $(IR_POWER_DIR) $(IR_FAULTS)
	@test -s $(PROJECT_DIR)/tests/cases/ir_map_faults.txt
	@while read -r fault text; do \
		log=$(IR_FAULTS)/$$fault.log; \
		test -d $(IR_FAULTS)/$$fault/ir || { echo "$$fault: no bad input was made"; exit 1; }; \
		if $(IR_MAP) --ir-dir $(IR_FAULTS)/$$fault/ir --power-dir $(IR_FAULTS)/$$fault/power \
			--output-dir $(IR_FAULTS)/$$fault/doc > $$log 2>&1; then \
			cat $$log; echo "$$fault: the map was made from a bad input"; exit 1; \
		fi; \
		grep -qF -- "$$text" $$log || { cat $$log; echo "$$fault: not reported: $$text"; exit 1; }; \
		echo "$$fault: $$text"; \
	done < $(PROJECT_DIR)/tests/cases/ir_map_faults.txt
	@echo "the IR map failed on each bad input"
