source $::env(FLOW_DIR)/libraries.tcl
# The ECO stage may have swapped cells to RVT.
foreach lib $::env(RVT_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(RVT_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_RESULTS)/5_eco.odb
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
# The kit has one set of extraction rules, read into each corner. The cut resistances are set as in the ECO stage.
foreach {layer ohms} $::env(ECO_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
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
