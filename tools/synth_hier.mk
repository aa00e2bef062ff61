# HIERARCHICAL SYNTHESIS
# A second synthesis with the units kept apart, for the cell count by unit. Layout never reads its netlist.
SYNTH_HIER_DIR = $(BUILD_DIR)/synth-hier
SYNTH_HIER_REPORTS = $(SYNTH_HIER_DIR)/reports
SYNTH_HIER_MODULES ?= cplt_splitter cplt_tag_pool cplt_context cplt_parent_table cplt_ingress cplt_buffer cplt_merge \
	cplt_ring_node cplt_tap cplt_mbist cplt_sram_256x256 cplt_sram_128x64 cplt_regfile_128x64
SYNTH_HIER_SETTINGS = $(SYNTH_SETTINGS) SYNTH_HIER_MODULES
CELL_USAGE = python3 $(TOOLS_DIR)/cell_usage.py
UNITS_TABLE = python3 $(PROJECT_DIR)/scripts/units_table.py --liberty $(SYNTH_CELL_LIBS) --macro-liberty $(SYNTH_MACRO_LIBS)

.PHONY: synth-hier synth-hier-fails

$(BUILD_DIR)/keys/synth-hier.key: FORCE
	$(call content_key,$(RTL_FILES) $(SYNTH_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/synth_hier.tcl,$(SYNTH_HIER_SETTINGS))

$(SYNTH_HIER_REPORTS)/cells.rpt: $(BUILD_DIR)/keys/synth-hier.key
	@mkdir -p $(SYNTH_HIER_REPORTS) $(SYNTH_HIER_DIR)/stages
	SYNTH_NETLIST=$(SYNTH_HIER_DIR)/$(DESIGN).v SYNTH_STAGES=$(SYNTH_HIER_DIR)/stages SYNTH_REPORTS=$(SYNTH_HIER_REPORTS) \
	SYNTH_HIER_MODULES="$(SYNTH_HIER_MODULES)" \
		$(SYNTH) --run-record $(SYNTH_HIER_DIR)/run.json $(TOOLS_DIR)/synth_hier.tcl > $(SYNTH_HIER_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_HIER_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-046|PROOF-001" $(SYNTH_HIER_DIR)/synth.log

$(SYNTH_HIER_DIR)/usage.tsv: $(SYNTH_HIER_REPORTS)/cells.rpt $(TOOLS_DIR)/cell_usage.py
	$(CELL_USAGE) $< > $@

# The table goes into the plan as it is written here.
$(SYNTH_HIER_DIR)/units.rst: $(SYNTH_HIER_DIR)/usage.tsv $(PROJECT_DIR)/scripts/units_table.py
	$(UNITS_TABLE) --usage $< --output $@
	@cat $@

synth-hier: $(SYNTH_HIER_DIR)/units.rst

# Both the report reader and the table must stop on each broken input, with the reason.
SYNTH_HIER_FAULTS = $(SYNTH_HIER_DIR)/faults

synth-hier-fails: $(SYNTH_HIER_DIR)/units.rst
	@rm -rf $(SYNTH_HIER_FAULTS) && mkdir -p $(SYNTH_HIER_FAULTS)
	python3 $(PROJECT_DIR)/tests/cases/units_table_faults.py $(SYNTH_HIER_REPORTS)/cells.rpt $(SYNTH_HIER_DIR)/usage.tsv \
		$(SYNTH_HIER_FAULTS)
	@while read -r fault text; do \
		folder=$(SYNTH_HIER_FAULTS)/$$fault; \
		case $$fault in \
			report_*) run="$(CELL_USAGE) $$folder/cells.rpt";; \
			*) run="$(UNITS_TABLE) --usage $$folder/usage.tsv --output $$folder/units.rst";; \
		esac; \
		if $$run > $$folder/log 2>&1; then cat $$folder/log; echo "$$fault: passed"; exit 1; fi; \
		[ ! -e $$folder/units.rst ] || { echo "$$fault: a table was written"; exit 1; }; \
		grep -qF -- "$$text" $$folder/log || { cat $$folder/log; echo "$$fault: not reported: $$text"; exit 1; }; \
		echo "$$fault: $$text"; \
	done < $(PROJECT_DIR)/tests/cases/units_table_faults.txt
	@echo "the cell usage reader and the units table failed on each broken input"
