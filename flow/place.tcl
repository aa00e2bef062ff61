source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_RESULTS)/3_gpl.odb
source $::env(FLOW_DIR)/constraints.tcl

source $::env(FLOW_DIR)/scan_stitch.tcl

# REPAIR
# Each port keeps the buffer that it has just been given, because sign-off wants a buffer at every port that
# switches and the repairs below may fold it into the logic behind it or drop it. Clock ports get no buffer here.
buffer_ports
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# CHECKS
# The constraints are read again as written, scan enable held as in the mode, for the setup check.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
read_sdc $::env(FLOW_SDC_FUNC)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $::env(FLOW_REPORTS)/3_place.check_setup.rpt
set file [open $::env(FLOW_REPORTS)/3_place.check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
    error "the constraints leave gaps, see 3_place.check_setup.rpt:\n[lindex [split $findings \n] 0]"
}

estimate_parasitics -placement
set stage 3_place
set timed 1
source $::env(FLOW_DIR)/report.tcl
write_db $::env(FLOW_RESULTS)/3_place.odb
write_def $::env(FLOW_RESULTS)/3_place.def
write_verilog $::env(FLOW_RESULTS)/3_place.v
