source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_RESULTS)/4_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GLOBAL ROUTE
# Global routing fails on overflow, so detailed routing starts only from a route that fits.
global_route -congestion_report_file $::env(FLOW_REPORTS)/5_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/hold.tcl
repair_hold
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set stage 5_grt
set timed 1
source $::env(FLOW_DIR)/report.tcl
set report [open $::env(FLOW_REPORTS)/5_grt.rpt a]
puts $report "global_route_overflow 0"
close $report
write_db $::env(FLOW_RESULTS)/5_grt.odb

# DETAILED ROUTE
# A call that leaves violations is followed by another, which goes on from its wires.
for {set pass 1} {$pass <= $::env(ROUTE_PASSES)} {incr pass} {
    detailed_route -output_drc $::env(FLOW_REPORTS)/5_route.drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    set file [open $::env(FLOW_REPORTS)/5_route.drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "Route: pass $pass leaves $violations violations"
    if {!$violations} break
}

# A hook may repair timing on extracted parasitics and route again; it leaves its own violation report.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)] && $::env(POST_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(POST_DETAIL_ROUTE_TCL)
    set file [open $::env(FLOW_REPORTS)/5_route.drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "Route: $violations violations after the hook"
}

set stage 5_route
source $::env(FLOW_DIR)/report.tcl
set report [open $::env(FLOW_REPORTS)/5_route.rpt a]
puts $report "router_violations $violations"
close $report
write_db $::env(FLOW_RESULTS)/5_route.odb
