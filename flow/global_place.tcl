source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_RESULTS)/2_pdn.odb
source $::env(FLOW_DIR)/constraints.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
set stage 3_gpl
set timed 1
source $::env(FLOW_DIR)/report.tcl
write_db $::env(FLOW_RESULTS)/3_gpl.odb
