# WORST PATHS
# The worst setup and hold paths of each mode, timed again on the sign-off run's layout, parasitics and libraries,
# for the run record.
PATHS_SIGNOFF ?= $(BUILD_DIR)/signoff/cplt
PATHS_DIR = $(BUILD_DIR)/paths
PATHS_JOBS = func/SS func/FF shift/SS shift/FF

.PHONY: worst-paths

worst-paths:
	@pids=; for job in $(PATHS_JOBS); do \
		mode=$${job%/*}; corner=$${job#*/}; out=$(PATHS_DIR)/$$mode/$$corner; script=$(PATHS_SIGNOFF)/timing/$$job/sta.tcl; \
		test -f $$script || { echo "$$script is missing"; exit 1; }; \
		mkdir -p $$out; \
		libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$script | tr -d '"'); \
		test -n "$$libs" || { echo "no libraries in $$script"; exit 1; }; \
		( PATHS_LIBS="$$libs" PATHS_ODB=$(PATHS_SIGNOFF)/layout/final.odb PATHS_SPEF=$(PATHS_SIGNOFF)/parasitics/$$corner.spef \
		  PATHS_SDC=$(PROJECT_DIR)/constraints/cplt_$$mode.sdc PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_COUNT=10 \
		  PATHS_OUT=$$out $(OPENROAD) -no_init -no_splash -threads 2 -exit $(PROJECT_DIR)/scripts/report_paths.tcl \
		  > $$out/run.log 2>&1 || { tail -5 $$out/run.log; echo "$$job failed"; exit 1; } ) & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@for mode in func shift; do \
		python3 $(PROJECT_DIR)/scripts/worst_paths.py --run $(RUN_LABEL) --mode $$mode --setup $(PATHS_DIR)/$$mode/SS \
			--hold $(PATHS_DIR)/$$mode/FF > $(PATHS_DIR)/$$mode.rst || exit 1; \
	done
	@echo "worst paths in $(PATHS_DIR)/func.rst and $(PATHS_DIR)/shift.rst"

# PICTURES
# The layout picture of the final database, and a small copy for the README.
.PHONY: doc-pictures

doc-pictures:
	@test -f $(FLOW_RESULTS)/6_final.png || { echo "$(FLOW_RESULTS)/6_final.png is missing"; exit 1; }
	cp $(FLOW_RESULTS)/6_final.png $(PROJECT_DIR)/doc/layout.png
	cd $(FLOW_RESULTS) && IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_FILE=$(PROJECT_DIR)/doc/layout_small.png \
		IMAGE_RESOLUTION=0.7 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/image.tcl \
		> $(BUILD_DIR)/layout_small.log 2>&1 || { tail -20 $(BUILD_DIR)/layout_small.log; exit 1; }

# POWER BY GROUP
# The sign-off power table summed by group of cells (scripts/power_table.py), for the run record.
POWER_SIGNOFF ?= $(BUILD_DIR)/signoff/cplt
POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
.PHONY: power-table

power-table:
	python3 $(PROJECT_DIR)/scripts/power_table.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
		--netlist $(POWER_NETLIST) --synth $(SYNTH_NETLIST) --limits $(PROJECT_DIR)/signoff/cplt.limits.toml \
		--title "power by group of cells, from $(POWER_SIGNOFF)/power/instances.tsv"

# REPAIR AND HOLD BUFFERS
# The power table's group of repair and hold buffers by what each serves (scripts/buffer_classes.py). BUFFER_STAGE
# names a saved stage (4_cts, 5_grt) to judge a change before routing; the power column needs the sign-off table.
BUFFER_STAGE ?= 6_final
BUFFER_POWER ?= $(wildcard $(POWER_SIGNOFF)/power/instances.tsv)
BUFFER_DIR = $(BUILD_DIR)/buffers
BUFFER_LEFS = $(SC_LEFS) $(RVT_LEF) $(MACRO_LEFS)
buffer_table = python3 $(PROJECT_DIR)/scripts/buffer_classes.py --netlist $(1) --placed $(BUFFER_DIR)/3_gpl.v \
	--synth $(SYNTH_NETLIST) --lef $(BUFFER_LEFS) $(if $(2),--instances $(2))

.PHONY: buffer-table buffer-table-fails

$(BUFFER_DIR)/%.v: $(FLOW_RESULTS)/%.odb
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_CHECK) $(PROJECT_DIR)/scripts/write_netlist.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -5 $(@D)/$*.log; exit 1; }

buffer-table: $(BUFFER_DIR)/3_gpl.v $(BUFFER_DIR)/$(BUFFER_STAGE).v
	$(call buffer_table,$(BUFFER_DIR)/$(BUFFER_STAGE).v,$(BUFFER_POWER)) --title "repair and hold buffers of $(BUFFER_STAGE)"

# The table must refuse a buffer that no repair named, and a power table that lacks one of the buffers.
buffer-table-fails: $(BUFFER_DIR)/3_gpl.v $(BUFFER_DIR)/$(BUFFER_STAGE).v
	@test -n "$(BUFFER_POWER)" || { echo "buffer-table-fails needs the sign-off power table"; exit 1; }
	@sed -f $(PROJECT_DIR)/tests/cases/buffer_unnamed.sed $(BUFFER_DIR)/$(BUFFER_STAGE).v > $(BUFFER_DIR)/unnamed.v
	@! cmp -s $(BUFFER_DIR)/unnamed.v $(BUFFER_DIR)/$(BUFFER_STAGE).v || { echo "buffer_unnamed.sed changed nothing"; exit 1; }
	@if $(call buffer_table,$(BUFFER_DIR)/unnamed.v,$(BUFFER_POWER)) > $(BUFFER_DIR)/unnamed.log 2>&1; then \
		cat $(BUFFER_DIR)/unnamed.log; echo "the table took a buffer that no repair named"; exit 1; fi
	@grep -F 'is a buffer that no repair named' $(BUFFER_DIR)/unnamed.log
	@awk -F '\t' '!done && $$1 ~ /^hold[0-9]+$$/ {done = 1; next} {print}' $(BUFFER_POWER) > $(BUFFER_DIR)/short.tsv
	@if $(call buffer_table,$(BUFFER_DIR)/$(BUFFER_STAGE).v,$(BUFFER_DIR)/short.tsv) > $(BUFFER_DIR)/short.log 2>&1; then \
		cat $(BUFFER_DIR)/short.log; echo "the table took a power table without a buffer"; exit 1; fi
	@grep -F 'have no row in' $(BUFFER_DIR)/short.log
	@rm -f $(BUFFER_DIR)/unnamed.v
	@echo "the buffer table failed on both bad inputs"
