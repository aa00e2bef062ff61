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
