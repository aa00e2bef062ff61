source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_RESULTS)/5_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(FLOW_RESULTS)/6_final.odb
write_def $::env(FLOW_RESULTS)/6_final.def
write_verilog $::env(FLOW_RESULTS)/6_final.v

# PARASITICS
# The kit has one set of extraction rules, read into each corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_RESULTS)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_RESULTS)/6_final.spef
}

# The final report reads the constraints as written, scan enable held as in the mode.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set stage 6_final
set timed 1
source $::env(FLOW_DIR)/report.tcl
report_clock_skew -digits 1 > $::env(FLOW_REPORTS)/6_final.skew.rpt
