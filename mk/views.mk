# HAND-OFF VIEWS
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_DEF ?= $(FLOW_RESULTS)/6_final.def
VIEWS_NETLIST ?= $(FLOW_RESULTS)/6_final.v
VIEWS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_POWER_LAYERS ?= M8 M9
VIEWS_MODES ?= func shift

# The finishing stage writes these beside its database.
$(filter $(FLOW_RESULTS)/%,$(VIEWS_DEF) $(VIEWS_NETLIST) $(VIEWS_SPEF)): $(FLOW_RESULTS)/6_final.odb ;

# The typical view is written where the kit has the typical libraries.
TYPICAL_LIBS := $(call corner_libs,TT)
VIEWS_CORNERS = ss $(if $(filter-out $(wildcard $(TYPICAL_LIBS)),$(TYPICAL_LIBS)),,tt) ff
# The ECO stage leaves RVT cells in the layout, so each corner reads their libraries too.
corner_view_libs = $(if $(filter ss,$(1)),$(SLOW_LIBS) $(RVT_SLOW_LIBS),$(if $(filter tt,$(1)),$(TYPICAL_LIBS) $(call rvt_libs,TT),\
	$(FAST_LIBS) $(RVT_FAST_LIBS))) $(MACRO_LIBS)

VIEWS_FILES = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(VIEWS_DIR)/$(DESIGN).v \
	$(VIEWS_DIR)/$(DESIGN).spef $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
	$(VIEWS_DIR)/$(DESIGN)_pins.tsv $(VIEWS_DIR)/$(DESIGN)_pins.rst

.PHONY: views views-check views-check-fails pin-order-doc

views: $(VIEWS_FILES)

# The timing views take no driving cell on the ports, because the model would count it into every arc and the top
# drives the ports itself.
$(VIEWS_DIR)/work/$(DESIGN)_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell\b/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; rm -f $@; exit 1; }

view_run = @mkdir -p $(VIEWS_DIR)/logs; \
	$(2) $(PNR_CHECK) -log $(VIEWS_DIR)/logs/$(1).log $(FLOW_DIR)/$(or $(3),views.tcl) > /dev/null \
	|| { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
	$(call pnr_log_check,$(VIEWS_DIR)/logs/$(1).log) || exit 1

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DB) $(FLOW_DIR)/views.tcl
	$(call view_run,abstract,VIEW=abstract VIEW_LIBS= VIEW_DB=$(VIEWS_DB) VIEW_POWER_LAYERS="$(VIEWS_POWER_LAYERS)" VIEW_OUT=$@)
	@grep -E '^(keep-out|V[DS][DS]):' $(VIEWS_DIR)/logs/abstract.log

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_DIR)/work/$(DESIGN)_func.sdc $(FLOW_DIR)/views.tcl
	$(call view_run,$*,VIEW=$* VIEW_LIBS="$(call corner_view_libs,$*)" VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_SPEF) \
		VIEW_SDC=$(VIEWS_DIR)/work/$(DESIGN)_func.sdc VIEW_LIBRARY=$(DESIGN)_$* VIEW_OUT=$@)

# ROUTED GDS
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS BY MODE
# The timing tool writes each mode out on the final database, with every budget against its reference register, so
# that the view needs no other file. The exceptions then get their reasons back from the mode's constraints, and the
# result must read back to the same constraints.
mode_sdc = $(PROJECT_DIR)/constraints/$(DESIGN)_$(1).sdc
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/work/$(DESIGN)_$(mode)_written.sdc)

$(VIEWS_DIR)/work/$(DESIGN)_%_written.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(call mode_sdc,%) $(SIGNOFF_SDC_DIR)/sdc.tcl \
		$(FLOW_DIR)/views_sdc.tcl
	$(call view_run,sdc_$*,VIEW_DB=$(VIEWS_DB) VIEW_SPEF=$(VIEWS_SPEF) VIEW_SDC=$(call mode_sdc,$*) VIEW_OUT=$@,views_sdc.tcl)
	@! grep -n '^source' $@ || { echo "$@ sources a file"; rm -f $@; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/work/$(DESIGN)_%_written.sdc $(PROJECT_DIR)/scripts/sdc_reasons.py
	python3 $(PROJECT_DIR)/scripts/sdc_reasons.py --written $< --source $(call mode_sdc,$*) \
		--title "$(DESIGN) $* mode, written from the final database by make views" --output $@
	$(call view_run,sdc_$*_read,VIEW_DB=$(VIEWS_DB) VIEW_SPEF= VIEW_SDC=$@ VIEW_OUT=$(<:_written.sdc=_read.sdc),views_sdc.tcl)
	@cmp $< $(<:_written.sdc=_read.sdc) || { echo "$@ does not read back to the written constraints"; rm -f $@; exit 1; }

# PIN ORDER
$(VIEWS_DIR)/keys/pins.key: $(VIEWS_DEF) FORCE
	$(call content_key,$(VIEWS_DEF) $(PROJECT_DIR)/scripts/pin_order.py,RUN_LABEL)

$(VIEWS_DIR)/$(DESIGN)_pins.tsv: $(VIEWS_DIR)/keys/pins.key
	python3 $(PROJECT_DIR)/scripts/pin_order.py --def $(VIEWS_DEF) --run "$(RUN_LABEL)" --tsv $@ \
		--rst $(VIEWS_DIR)/$(DESIGN)_pins.rst

$(VIEWS_DIR)/$(DESIGN)_pins.rst: $(VIEWS_DIR)/$(DESIGN)_pins.tsv ;

# The integration notes keep a copy, which names the layout run given by RUN_LABEL.
pin-order-doc: $(VIEWS_DIR)/$(DESIGN)_pins.rst
	cp $< $(PROJECT_DIR)/doc/pin_order.rst

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# CHECK
VIEWS_CHECK = python3 $(PROJECT_DIR)/scripts/check_views.py --design $(DESIGN) --def $(VIEWS_DEF) \
	--power-layers $(VIEWS_POWER_LAYERS) --abstract-cells $(MACROS) --signoff-config $(PROJECT_DIR)/$(SIGNOFF_CONFIG)
views_in = --netlist $(1)/$(DESIGN).v --lef $(1)/$(DESIGN).lef --spef $(1)/$(DESIGN).spef \
	$(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(1)/$(DESIGN)_$(corner).lib) --gds $(1)/$(DESIGN).gds \
	$(foreach mode,$(VIEWS_MODES),--sdc $(mode)=$(1)/$(DESIGN)_$(mode).sdc) \
	--pin-order $(1)/$(DESIGN)_pins.tsv --pin-order-rst $(1)/$(DESIGN)_pins.rst
VIEWS_FAULTS = $(BUILD_DIR)/checks/views_faults

views-check: views
	@$(VIEWS_CHECK) $(call views_in,$(VIEWS_DIR)) > $(VIEWS_DIR)/check.log 2>&1 \
		|| { cat $(VIEWS_DIR)/check.log; exit 1; }
	@cat $(VIEWS_DIR)/check.log

# The check must fail on each planted fault and name it.
views-check-fails: views
	@rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	python3 $(PROJECT_DIR)/tests/cases/views_faults.py $(VIEWS_DIR) $(VIEWS_FAULTS) $(DESIGN) \
		--corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES)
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
