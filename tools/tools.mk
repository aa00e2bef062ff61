# TOOL COMMANDS
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
# Checks and views read finished stages, so their thread count stays out of the stages' content keys.
CHECK_THREADS ?= 4
PNR_CHECK = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
SIM = poppy
EQUIV = eqcheck
OPENROAD = openroad
KLAYOUT = klayout

# The tree builder spends skew on timing unless a bound is given. It aims the register clock pins at the clock-path
# slew limit of the constraints unless given an aim of its own.
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_SINK_SLEW)

# Hold repair also pads ends that meet its margin narrowly, unless told to mend the missed ends alone.
export HOLD_REPAIR_ARGS = -hold_missed_only

# Timing is repaired on extracted parasitics after detailed routing by the layout tool's own command.
export POST_DETAIL_ROUTE_TCL = $(TOOLS_DIR)/post_route.tcl

# A name in the constraints that matches nothing, or an exception that is left empty, fails a layout stage.
pnr_log_check = ! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1) || { echo "$(1): constraints name objects that are missing"; false; }

# SYNTHESIS
SYNTH_DIR = $(BUILD_DIR)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export SYNTH_STAGES = $(SYNTH_DIR)/stages
export SYNTH_REPORTS = $(SYNTH_DIR)/reports
export SYNTH_SDC ?= $(SDC_FUNC)
export SYNTH_CELL_LIBS = $(SLOW_LIBS)
export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
export SYNTH_LEFS = $(SC_LEFS) $(MACRO_LEFS)
SYNTH_SETTINGS = DESIGN THREADS RTL_FILES SYNTH_CELL_LIBS SYNTH_MACRO_LIBS TECH_LEF SYNTH_LEFS DONT_USE_CELLS SYNTH_EFFORT

.PHONY: synth equivalence

$(BUILD_DIR)/keys/synth.key: FORCE
	$(call content_key,$(RTL_FILES) $(SYNTH_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(TOOLS_DIR)/synth.tcl,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(BUILD_DIR)/keys/synth.key
	@mkdir -p $(SYNTH_REPORTS) $(SYNTH_STAGES)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-046|PROOF-001" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The placed netlist, chains stitched, is proved against the RTL with scan_en held low. The scan outputs leave both
# designs, since the RTL ties them. The checker refuses paths through links and inputs in its own folder.
EQ_NETLIST ?= $(FLOW_RESULTS)/3_place.v
EQ_STAGE ?= $(FLOW_RESULTS)/3_place.odb
EQ_WORK = $(realpath $(BUILD_DIR))/equivalence
EQ_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
EQ_CLOCKS ?= core_clk ring_clk tap_tck
EQ_CONSTANTS ?= scan_en
EQ_REMOVED_PORTS ?= scan_out
EQ_SETTINGS = DESIGN THREADS RTL_FILES EQ_LIBS EQ_CLOCKS EQ_CONSTANTS EQ_REMOVED_PORTS
comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

# The placement stage is a prerequisite, so that an RTL change runs synthesis and layout again before the proof.
$(BUILD_DIR)/keys/equivalence.key: $(EQ_STAGE) $(SYNTH_NETLIST) FORCE
	$(call content_key,$(EQ_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES),$(EQ_SETTINGS))

$(BUILD_DIR)/equivalence/equivalent: $(BUILD_DIR)/keys/equivalence.key
	@rm -rf $(EQ_WORK) && mkdir -p $(EQ_WORK)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
		-o $(EQ_WORK)/in/ref.v --findings $(EQ_WORK)/in/findings.txt $(RTL_FILES) > $(EQ_WORK)/ref.log 2>&1 \
		|| { tail -20 $(EQ_WORK)/ref.log; exit 1; }
	sed $(foreach port,$(EQ_REMOVED_PORTS),-e '/^    $(port),$$/d' -e 's/^ output \(.*\)\b$(port);$$/ wire \1$(port);/') \
		$(EQ_NETLIST) > $(EQ_WORK)/in/net.v
	@! grep -qE '^ output .*\b($(subst $(eval) ,|,$(EQ_REMOVED_PORTS)));' $(EQ_WORK)/in/net.v || \
		{ echo "could not take $(EQ_REMOVED_PORTS) off the netlist"; exit 1; }
	cp -r $(SYNTH_STAGES) $(EQ_WORK)/in/stages
	@# Where the RTL leaves a value unknown, any value of the netlist is let pass there; the findings name each place.
	@golden_x=free; \
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_WORK)/in/findings.txt; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(call quoted,$(EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted,$(EQ_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst @, ,$(subst $(eval) ,$(comma) ,$(foreach port,$(EQ_CONSTANTS),$(port):@0)))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(THREADS)"; } > $(EQ_WORK)/job.yaml
	cd $(EQ_WORK) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	@grep -o "Verdict.*" $(EQ_WORK)/eqcheck.log
	@touch $@

equivalence: $(BUILD_DIR)/equivalence/equivalent

include $(TOOLS_DIR)/synth_hier.mk
