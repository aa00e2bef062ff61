# DESIGN
export DESIGN ?= cplt
export THREADS ?= 8
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export BUILD_DIR ?= $(PROJECT_DIR)/build
export FLOW_RESULTS := $(BUILD_DIR)/flow
export FLOW_REPORTS := $(FLOW_RESULTS)/reports

ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
export RTL_FILES
export SDC_FUNC ?= $(PROJECT_DIR)/constraints/cplt_func.sdc
# Every layout stage and the ECO stage read the constraints that sign-off and the hand-off read.
export FLOW_SDC_FUNC = $(SDC_FUNC)
export FLOW_SDC_SHIFT = $(PROJECT_DIR)/constraints/cplt_shift.sdc
export SIGNOFF_SDC_DIR ?= /opt/signoff

# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS := fakeram7_256x256 fakeram7_128x64 fakeregfile_128x64
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export SETRC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SITE := asap7sc7p5t

# Flops and clock gates come from LVT alone; SLVT adds combinational cells and the clock buffers.
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
	$(foreach group,INVBUF_LVT_$(1)_nldm_220122 SIMPLE_LVT_$(1)_nldm_211120 AO_LVT_$(1)_nldm_211120 OA_LVT_$(1)_nldm_211120 \
		INVBUF_SLVT_$(1)_nldm_220122 SIMPLE_SLVT_$(1)_nldm_211120 AO_SLVT_$(1)_nldm_211120 OA_SLVT_$(1)_nldm_211120,\
		$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
export SLOW_LIBS := $(call corner_libs,SS)
export FAST_LIBS := $(call corner_libs,FF)
# RVT cells come in only by the ECO stage's threshold swap on the routed database, so the stages before it neither
# read nor offer them. The stages from the ECO on, the views and the layout checks read them too.
rvt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
	$(foreach group,INVBUF_RVT_$(1)_nldm_220122 SIMPLE_RVT_$(1)_nldm_211120 AO_RVT_$(1)_nldm_211120 OA_RVT_$(1)_nldm_211120,\
		$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
export RVT_SLOW_LIBS := $(call rvt_libs,SS)
export RVT_FAST_LIBS := $(call rvt_libs,FF)
export RVT_LEF := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# The platform bars the fractional-drive cells for congestion. DFFHQx4 and DFFLQx4 have no scan twin.
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# SYNTHESIS
export SYNTH_EFFORT ?= medium

# FLOORPLAN
export CORE_UTILIZATION ?= 54
export CORE_ASPECT ?= 1.2
export CORE_MARGIN ?= 2.16
# The outline is fixed at RTL freeze: 54% starting utilization at the frozen RTL.
export CORE_WIDTH ?= 311.040
export CORE_HEIGHT ?= 259.200
export KEEPOUT_SIZE ?= 35
export SCAN_TWINS ?= DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
export BANK_MACROS ?= u_buffer/u_bank0_lo u_buffer/u_bank0_hi u_buffer/u_bank1_lo u_buffer/u_bank1_hi \
	u_buffer/u_bank2_lo u_buffer/u_bank2_hi u_buffer/u_bank3_lo u_buffer/u_bank3_hi
export CONTEXT_MACROS ?= u_context/u_context_0 u_context/u_context_1
export PARENT_MACROS ?= u_parent_table/u_parent_lo u_parent_table/u_parent_hi
export BANK_CHANNEL ?= 24
export WEST_BAND ?= 36
export CONTEXT_WEST ?= 38
export CONTEXT_CHANNEL ?= 10
export PARENT_GAP ?= 2.16
export PARENT_STACK_GAP ?= 2.16
export MIN_ROW_GAP ?= 14
export MACRO_HALO ?= 1.08
export TAP_CELL ?= TAPCELL_ASAP7_75t_L
export TAP_DISTANCE ?= 25

# PINS
export PINS_WEST ?= cpl_in_*
export PINS_EAST ?= cpl_out_*
export PINS_NORTH ?= rd_req_* sub_req_*
export PINS_SOUTH_MIDDLE ?= core_clk core_rst_n
export PIN_LAYERS_HORIZONTAL ?= M4 M6
export PIN_LAYERS_VERTICAL ?= M5 M7
export PIN_CORNER_GAP ?= 2
export PIN_TRACKS_WEST ?= 12 9
export PIN_TRACKS_EAST ?= 10 8
export PIN_TRACKS_NORTH ?= 5 4
export PIN_TRACKS_SOUTH ?= 10 8

# POWER GRID
export BUMP_PITCH ?= 50
export BUMP_PAD ?= 16
export STRAP_M5_WIDTH ?= 0.216
export STRAP_M5_PITCH ?= 5.4
export STRAP_M6_WIDTH ?= 0.288
export STRAP_M6_PITCH ?= 5.4
export STRAP_M7_WIDTH ?= 0.544
export STRAP_M7_PITCH ?= 5.0
export STRAP_M8_WIDTH ?= 2.0
export STRAP_M8_PITCH ?= 12.5
export STRAP_M9_WIDTH ?= 2.0
export STRAP_M9_SPACING ?= 2.2
export STRAP_M9_COUNT ?= 2
export STRAP_TOP_SPACING ?= 2.0
export MACRO_STRAP_WIDTH ?= 0.312
export MACRO_STRAP_PITCH ?= 1.2

# PLACEMENT
export PLACE_DENSITY ?= 0.62
export SCAN_CHAINS ?= 40
export SCAN_CHAIN_MAX ?= 1000
export SCAN_AND_CELL ?= AND2x2_ASAP7_75t_L
# Setup slack the repairs aim at, in ps; the plan derives it (Repair margins).
export SETUP_MARGIN ?= 60

# CLOCK TREE
# The tree is SLVT throughout, which keeps the core_clk insertion delay under 400 ps at the slow corner (420.8 ps with
# an all-LVT tree, run r05) and keeps the branches in step from corner to corner. The trunk is BUFx12; the buffers
# that drive the registers and the roots behind the clock gates are sized by the tree builder to their load from the
# list (in r12, 734 of the 995 roots behind the clock gates took a BUFx4 and 7 a BUFx24). An LVT tree below the trunk
# spared more leakage but moved the registers at the ports apart from corner to corner (run r12). The plan's section
# on the clock tree's buffers and the threshold plan gives the figures.
CTS_SIZED_BUFFERS = $(foreach size,4 6f 8 12 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ROOT_BUFFER ?= $(CTS_SIZED_BUFFERS)
export CTS_BUFFERS ?= $(CTS_SIZED_BUFFERS)
export CTS_TREE_BUFFER ?= BUFx12_ASAP7_75t_SL
export CTS_SINK_BUFFERS ?= $(CTS_SIZED_BUFFERS)
export CTS_MACRO_BUFFER ?= BUFx12_ASAP7_75t_SL
# A branch buffer drives the wires to up to six macro buffers; at BUFx12 the far ones saw 99 ps at SS (run r20).
export CTS_MACRO_BRANCH_BUFFER ?= BUFx24_ASAP7_75t_SL
export MACRO_CLOCK_PINS ?= clk wclk rclk
# The macro clock pins hang three levels above their nearest leaf, behind a branch buffer; the plan gives the schedule.
export MACRO_CLOCK_LEAD_LEVELS ?= 3
export CTS_WIRE_LAYER ?= M5
export CTS_MAX_SKEW ?= 30
# Aim of the leaves at the register clock pins, in ps. The constraints' 80 ps is a limit at every pin of the tree; aimed
# at it, the leaves drove 62 ps edges and hold repair behind the tree took 1,972 more cells (run r19).
export CTS_SINK_SLEW ?= 32.6
# Aim of the nets inside the tree, in ps: the constraints' 80 ps less what routing added (to 99 ps in run r20).
export CTS_TREE_SLEW ?= 70
# Hold slack the repairs aim at, in ps, and the most hold cells they may add, in percent of the cells; the plan
# derives both (Repair margins).
export HOLD_MARGIN ?= 12
export HOLD_CELLS ?= HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_BARRED_CELLS ?= BUF* INV* HB1xp67*
export HOLD_BUFFER_PERCENT ?= 5

# ECO
# Setup slack that a swap must leave at the slow corner, and hold slack at the fast one, in ps; the plan derives both.
export ECO_SETUP_MARGIN ?= 65
export ECO_HOLD_MARGIN ?= 12
# An end that was under its margin before the ECO may lose at most this much, in ps.
export ECO_TOLERANCE ?= 0.5
# Rounds of the swap: cells whose setup slack exceeds the margin by each step, in ps, are swapped together.
export ECO_STEPS ?= 300 150 80 40 20 10 0
# Cut resistances in ohms: V1 to V8 as the kit's RC file gives them (in kilohm there), V9 as V8. Extraction reads
# them from the technology, whose LEF leaves them out.
export ECO_CUT_OHMS ?= V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
# A table of cells and the masters they take, for a timing fix of the same outline and pins.
export ECO_FIXES ?= $(FLOW_DIR)/eco_fixes.tsv

# ROUTING
export SIGNAL_LAYERS ?= M2-M7
export CLOCK_LAYERS ?= M4-M7
export ROUTE_ITERATIONS ?= 64
export ROUTE_PASSES ?= 3
# Each threshold's implant needs fillers of its own.
export FILL_CELLS ?= $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
