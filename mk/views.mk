# HAND-OFF VIEWS
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_DEF ?= $(FLOW_RESULTS)/6_final.def
VIEWS_NETLIST ?= $(FLOW_RESULTS)/6_final.v
VIEWS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
VIEWS_POWER_LAYERS ?= M8 M9

# The finishing stage writes these beside its database.
$(filter $(FLOW_RESULTS)/%,$(VIEWS_DEF) $(VIEWS_NETLIST) $(VIEWS_SPEF)): $(FLOW_RESULTS)/6_final.odb ;

# The typical view is written where the kit has the typical libraries.
TYPICAL_LIBS := $(call corner_libs,TT)
VIEWS_CORNERS = ss $(if $(filter-out $(wildcard $(TYPICAL_LIBS)),$(TYPICAL_LIBS)),,tt) ff
corner_view_libs = $(if $(filter ss,$(1)),$(SLOW_LIBS),$(if $(filter tt,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS))) $(MACRO_LIBS)

VIEWS_FILES = $(VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef

.PHONY: views views-check views-check-fails

views: $(VIEWS_FILES)

# The timing views take no driving cell on the ports, because the model would count it into every arc and the top
# drives the ports itself.
$(VIEWS_DIR)/work/$(DESIGN)_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell\b/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; rm -f $@; exit 1; }

view_run = @mkdir -p $(VIEWS_DIR)/logs; \
	$(2) $(PNR_CHECK) -log $(VIEWS_DIR)/logs/$(1).log $(FLOW_DIR)/views.tcl > /dev/null \
	|| { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
	$(call pnr_log_check,$(VIEWS_DIR)/logs/$(1).log) || exit 1

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DB) $(FLOW_DIR)/views.tcl
	$(call view_run,abstract,VIEW=abstract VIEW_LIBS= VIEW_DB=$(VIEWS_DB) VIEW_POWER_LAYERS="$(VIEWS_POWER_LAYERS)" VIEW_OUT=$@)
	@grep -E '^(keep-out|V[DS][DS]):' $(VIEWS_DIR)/logs/abstract.log

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_DIR)/work/$(DESIGN)_func.sdc $(FLOW_DIR)/views.tcl
	$(call view_run,$*,VIEW=$* VIEW_LIBS="$(call corner_view_libs,$*)" VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_SPEF) \
		VIEW_SDC=$(VIEWS_DIR)/work/$(DESIGN)_func.sdc VIEW_LIBRARY=$(DESIGN)_$* VIEW_OUT=$@)

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# CHECK
VIEWS_CHECK = python3 $(PROJECT_DIR)/scripts/check_views.py --design $(DESIGN) --def $(VIEWS_DEF) \
	--power-layers $(VIEWS_POWER_LAYERS)
views_in = --netlist $(1)/$(DESIGN).v --lef $(1)/$(DESIGN).lef --spef $(1)/$(DESIGN).spef \
	$(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(1)/$(DESIGN)_$(corner).lib)
VIEWS_FAULTS = $(BUILD_DIR)/checks/views_faults

views-check: views
	@$(VIEWS_CHECK) $(call views_in,$(VIEWS_DIR)) > $(VIEWS_DIR)/check.log 2>&1 \
		|| { cat $(VIEWS_DIR)/check.log; exit 1; }
	@cat $(VIEWS_DIR)/check.log

# The check must fail on each planted fault and name it.
views-check-fails: views
	@rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	python3 $(PROJECT_DIR)/tests/cases/views_faults.py $(VIEWS_DIR) $(VIEWS_FAULTS) $(DESIGN) $(VIEWS_CORNERS)
	@while read -r fault text; do \
		log=$(VIEWS_FAULTS)/$$fault.log; \
		if [ ! -f $$log ]; then \
			if $(VIEWS_CHECK) $(call views_in,$(VIEWS_FAULTS)/$$fault) > $$log 2>&1; then \
				cat $$log; echo "the views check passed the fault $$fault"; exit 1; \
			fi; \
		fi; \
		grep -qF -- "$$text" $$log || { cat $$log; echo "$$fault: not reported: $$text"; exit 1; }; \
		echo "$$fault: $$text"; \
	done < $(PROJECT_DIR)/tests/cases/views_faults.txt
	@echo "the views check failed on each planted fault"
