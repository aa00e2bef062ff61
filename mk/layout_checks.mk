# LAYOUT CHECKS
LAYOUT_CHECKS_DIR = $(BUILD_DIR)/layout-checks
LAYOUT_FAULTS_DIR = $(LAYOUT_CHECKS_DIR)/faults
LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_SPEF ?= $(FLOW_RESULTS)/6_final.spef
LAYOUT_START_DB ?= $(FLOW_RESULTS)/1_floorplan.odb
LAYOUT_CORNERS = slow typical fast
LAYOUT_MODES = func shift

# The ECO stage leaves RVT cells in the layout, so each corner reads their libraries too.
corner_libs_slow = $(SLOW_LIBS) $(RVT_SLOW_LIBS)
corner_libs_typical = $(call corner_libs,TT) $(call rvt_libs,TT)
corner_libs_fast = $(FAST_LIBS) $(RVT_FAST_LIBS)
mode_sdc_func = $(SDC_FUNC)
mode_sdc_shift = $(PROJECT_DIR)/constraints/cplt_shift.sdc

LAYOUT_CHECKS = slvt utilization reset-paths $(addprefix clocks-,$(LAYOUT_CORNERS)) \
	$(foreach mode,$(LAYOUT_MODES),$(addprefix clock-slew-$(mode)-,$(LAYOUT_CORNERS)))

.PHONY: layout-checks layout-checks-fail $(addprefix layout-check-,$(LAYOUT_CHECKS))

# A check passes only when it exits with 0, prints at least one ok or skip item and prints no miss. A skip line
# gives the reason why the item does not apply, and an info line a figure without a limit.
run_layout_check = @mkdir -p $(LAYOUT_CHECKS_DIR); status=0; \
	$(2) > $(LAYOUT_CHECKS_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(ok|miss|skip|info) |Error' $(LAYOUT_CHECKS_DIR)/$(1).log; \
	grep -qE '^(ok|skip) ' $(LAYOUT_CHECKS_DIR)/$(1).log || { tail -5 $(LAYOUT_CHECKS_DIR)/$(1).log; status=1; }; \
	if [ $$status -eq 0 ] && grep -q '^miss ' $(LAYOUT_CHECKS_DIR)/$(1).log; then status=1; fi; \
	exit $$status

layout-check-slvt:
	$(call run_layout_check,slvt,LAYOUT_ODB=$(LAYOUT_ODB) $(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_slvt.tcl)

layout-check-utilization:
	$(call run_layout_check,utilization,LAYOUT_START_DB=$(LAYOUT_START_DB) \
		$(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_utilization.tcl)

layout-check-reset-paths:
	$(call run_layout_check,reset-paths,LAYOUT_ODB=$(LAYOUT_ODB) CORNER_LIBS="$(corner_libs_slow)" \
		$(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_reset_paths.tcl)

# Each corner is a session of its own, with the parasitics read once.
define clock_checks
layout-check-clocks-$(1):
	$$(call run_layout_check,clocks-$(1),LAYOUT_ODB=$$(LAYOUT_ODB) LAYOUT_SPEF=$$(LAYOUT_SPEF) LAYOUT_SDC=$$(SDC_FUNC) \
		CORNER=$(1) CORNER_LIBS="$$(corner_libs_$(1))" $$(PNR_CHECK) $$(PROJECT_DIR)/scripts/check_layout_clocks.tcl)

$(foreach mode,$(LAYOUT_MODES),
layout-check-clock-slew-$(mode)-$(1):
	$$(call run_layout_check,clock-slew-$(mode)-$(1),LAYOUT_ODB=$$(LAYOUT_ODB) LAYOUT_SPEF=$$(LAYOUT_SPEF) \
		LAYOUT_SDC=$$(mode_sdc_$(mode)) MODE=$(mode) CORNER=$(1) CORNER_LIBS="$$(corner_libs_$(1))" \
		$$(PNR_CHECK) $$(PROJECT_DIR)/scripts/check_layout_clock_slew.tcl)
)
endef
$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call clock_checks,$(corner))))

# Every check runs, and the items of all of them go into one report.
layout-checks:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@rm -f $(foreach check,$(LAYOUT_CHECKS),$(LAYOUT_CHECKS_DIR)/$(check).log)
	@status=0; $(MAKE) --no-print-directory -k $(addprefix layout-check-,$(LAYOUT_CHECKS)) || status=$$?; \
	{ echo "layout $(LAYOUT_ODB)"; echo "parasitics $(LAYOUT_SPEF)"; echo "floorplan $(LAYOUT_START_DB)"; \
	  for check in $(LAYOUT_CHECKS); do \
	    grep -E '^(ok|miss|skip|info) ' $(LAYOUT_CHECKS_DIR)/$$check.log 2>/dev/null || echo "miss $$check did not report"; \
	  done; } > $(LAYOUT_CHECKS_DIR)/layout_checks.rpt; \
	echo "$$(grep -c '^ok ' $(LAYOUT_CHECKS_DIR)/layout_checks.rpt) ok, $$(grep -c '^miss ' $(LAYOUT_CHECKS_DIR)/layout_checks.rpt) miss, $$(grep -c '^skip ' $(LAYOUT_CHECKS_DIR)/layout_checks.rpt) skip, in $(LAYOUT_CHECKS_DIR)/layout_checks.rpt"; \
	exit $$status

# MACRO PATHS
# The worst setup and hold slack of each macro's write and read paths at each corner in func, from which the plan
# derives the macro clock schedule's bounds. A report without a row for each macro fails.
MACRO_PATHS_DIR = $(LAYOUT_CHECKS_DIR)/macro-paths
.PHONY: macro-paths
macro-paths: $(addprefix macro-paths-,$(LAYOUT_CORNERS))
	@cat $(foreach corner,$(LAYOUT_CORNERS),$(MACRO_PATHS_DIR)/$(corner).tsv)

define macro_paths
.PHONY: macro-paths-$(1)
macro-paths-$(1):
	@mkdir -p $(MACRO_PATHS_DIR)
	@LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(LAYOUT_SPEF) LAYOUT_SDC=$(SDC_FUNC) CORNER=$(1) \
		CORNER_LIBS="$$(corner_libs_$(1))" $(PNR_CHECK) $(PROJECT_DIR)/scripts/report_macro_paths.tcl \
		> $(MACRO_PATHS_DIR)/$(1).log 2>&1 || { tail -5 $(MACRO_PATHS_DIR)/$(1).log; exit 1; }
	@awk -F '\t' '/^macro\t/ {head = 1} head && NF == 7' $(MACRO_PATHS_DIR)/$(1).log > $(MACRO_PATHS_DIR)/$(1).tsv
	@test $$$$(wc -l < $(MACRO_PATHS_DIR)/$(1).tsv) -eq $(words $(BANK_MACROS) $(CONTEXT_MACROS) $(PARENT_MACROS) header) \
		|| { tail -5 $(MACRO_PATHS_DIR)/$(1).log; echo "macro-paths-$(1): not one row for each of $(words $(BANK_MACROS) $(CONTEXT_MACROS) $(PARENT_MACROS)) macros"; exit 1; }
endef
$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call macro_paths,$(corner))))

# PLANTED FAULTS
# Each bad input is made from the layout by a script in tests/cases. The check must exit nonzero and name the
# expected item as a miss. The faulty databases are large, so they are removed once their check has failed.
expect_miss = $(2) > $(LAYOUT_FAULTS_DIR)/$(1).log 2>&1 \
	&& { cat $(LAYOUT_FAULTS_DIR)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; }; \
	grep -E '^miss $(3) ' $(LAYOUT_FAULTS_DIR)/$(1).log \
	|| { tail -20 $(LAYOUT_FAULTS_DIR)/$(1).log; echo "$(1): $(3) was not reported"; exit 1; }

make_fault = $(2) > $(LAYOUT_FAULTS_DIR)/$(1).make.log 2>&1 || { tail -20 $(LAYOUT_FAULTS_DIR)/$(1).make.log; exit 1; }

layout-checks-fail:
	@rm -rf $(LAYOUT_FAULTS_DIR) && mkdir -p $(LAYOUT_FAULTS_DIR)
	@$(call make_fault,slvt_swap,LAYOUT_ODB=$(LAYOUT_ODB) FAULTY_ODB=$(LAYOUT_FAULTS_DIR)/slvt_swap.odb \
		$(PNR_CHECK) $(PROJECT_DIR)/tests/cases/layout_slvt_swap.tcl)
	@$(call expect_miss,slvt_swap,LAYOUT_ODB=$(LAYOUT_FAULTS_DIR)/slvt_swap.odb \
		$(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_slvt.tcl,slvt_share_pct)
	@rm -f $(LAYOUT_FAULTS_DIR)/slvt_swap.odb
	@$(call make_fault,core_shrink,LAYOUT_START_DB=$(LAYOUT_START_DB) FAULTY_DB=$(LAYOUT_FAULTS_DIR)/core_shrink.odb \
		$(PNR_CHECK) $(PROJECT_DIR)/tests/cases/layout_core_shrink.tcl)
	@$(call expect_miss,core_shrink,LAYOUT_START_DB=$(LAYOUT_FAULTS_DIR)/core_shrink.odb \
		$(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_utilization.tcl,starting_utilization_pct)
	@rm -f $(LAYOUT_FAULTS_DIR)/core_shrink.odb
	@$(call make_fault,clock_leaf_delay,LAYOUT_ODB=$(LAYOUT_ODB) FAULTY_ODB=$(LAYOUT_FAULTS_DIR)/clock_leaf_delay.odb \
		$(PNR_CHECK) $(PROJECT_DIR)/tests/cases/layout_clock_leaf_delay.tcl)
	@$(call expect_miss,clock_leaf_delay,LAYOUT_ODB=$(LAYOUT_FAULTS_DIR)/clock_leaf_delay.odb LAYOUT_SPEF=$(LAYOUT_SPEF) \
		LAYOUT_SDC=$(SDC_FUNC) CORNER=slow CORNER_LIBS="$(corner_libs_slow)" \
		$(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_clocks.tcl,core_clk_skew_slow_ps)
	@rm -f $(LAYOUT_FAULTS_DIR)/clock_leaf_delay.odb
	@$(call make_fault,macro_clock_late,LAYOUT_ODB=$(LAYOUT_ODB) FAULTY_ODB=$(LAYOUT_FAULTS_DIR)/macro_clock_late.odb \
		$(PNR_CHECK) $(PROJECT_DIR)/tests/cases/layout_macro_clock_late.tcl)
	@$(call expect_miss,macro_clock_late,LAYOUT_ODB=$(LAYOUT_FAULTS_DIR)/macro_clock_late.odb LAYOUT_SPEF=$(LAYOUT_SPEF) \
		LAYOUT_SDC=$(SDC_FUNC) CORNER=slow CORNER_LIBS="$(corner_libs_slow)" \
		$(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_clocks.tcl,core_clk_macro_lead_least_slow_ps)
	@rm -f $(LAYOUT_FAULTS_DIR)/macro_clock_late.odb
	@$(call make_fault,macro_clock_early,LAYOUT_ODB=$(LAYOUT_ODB) FAULTY_ODB=$(LAYOUT_FAULTS_DIR)/macro_clock_early.odb \
		$(PNR_CHECK) $(PROJECT_DIR)/tests/cases/layout_macro_clock_early.tcl)
	@$(call expect_miss,macro_clock_early,LAYOUT_ODB=$(LAYOUT_FAULTS_DIR)/macro_clock_early.odb LAYOUT_SPEF=$(LAYOUT_SPEF) \
		LAYOUT_SDC=$(SDC_FUNC) CORNER=fast CORNER_LIBS="$(corner_libs_fast)" \
		$(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_clocks.tcl,core_clk_macro_lead_most_fast_ps)
	@rm -f $(LAYOUT_FAULTS_DIR)/macro_clock_early.odb
	@$(call make_fault,clock_leaf_weak,LAYOUT_ODB=$(LAYOUT_ODB) FAULTY_ODB=$(LAYOUT_FAULTS_DIR)/clock_leaf_weak.odb \
		$(PNR_CHECK) $(PROJECT_DIR)/tests/cases/layout_clock_leaf_weak.tcl)
	@$(call expect_miss,clock_leaf_weak,LAYOUT_ODB=$(LAYOUT_FAULTS_DIR)/clock_leaf_weak.odb LAYOUT_SPEF=$(LAYOUT_SPEF) \
		LAYOUT_SDC=$(SDC_FUNC) MODE=func CORNER=slow CORNER_LIBS="$(corner_libs_slow)" \
		$(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_clock_slew.tcl,core_clk_pin_slew_func_slow_ps)
	@rm -f $(LAYOUT_FAULTS_DIR)/clock_leaf_weak.odb
	@$(call make_fault,reset_register_bypass,LAYOUT_ODB=$(LAYOUT_ODB) FAULTY_ODB=$(LAYOUT_FAULTS_DIR)/reset_register_bypass.odb \
		$(PNR_CHECK) $(PROJECT_DIR)/tests/cases/layout_reset_register_bypass.tcl)
	@$(call expect_miss,reset_register_bypass,LAYOUT_ODB=$(LAYOUT_FAULTS_DIR)/reset_register_bypass.odb \
		CORNER_LIBS="$(corner_libs_slow)" $(PNR_CHECK) $(PROJECT_DIR)/scripts/check_layout_reset_paths.tcl,generation_reset_paths)
	@rm -f $(LAYOUT_FAULTS_DIR)/reset_register_bypass.odb
	@echo "each layout check failed on its bad input"

# ECO FIX TABLE
# The ECO stage must refuse a fix that changes a cell's outline or pins, on the routed database.
.PHONY: eco-fixes-fails

eco-fixes-fails: $(FLOW_RESULTS)/5_route.odb
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@if cd $(FLOW_RESULTS) && ECO_STEP=fixes ECO_DIR=$(LAYOUT_CHECKS_DIR) ECO_START_DB=$(FLOW_RESULTS)/5_route.odb \
		ECO_CORNER_LIBS="$(SLOW_LIBS) $(RVT_SLOW_LIBS)" ECO_FIXES=$(PROJECT_DIR)/tests/cases/eco_fix_outline.tsv \
		$(PNR_CHECK) $(FLOW_DIR)/eco.tcl > $(LAYOUT_CHECKS_DIR)/eco_fixes.log 2>&1; then \
		tail -5 $(LAYOUT_CHECKS_DIR)/eco_fixes.log; echo "the ECO stage took a fix that changes the outline"; exit 1; \
	fi
	@grep -F 'changes its outline or pins' $(LAYOUT_CHECKS_DIR)/eco_fixes.log \
		|| { tail -5 $(LAYOUT_CHECKS_DIR)/eco_fixes.log; echo "the ECO stage failed for another reason"; exit 1; }
