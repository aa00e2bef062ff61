# STAGE REPORT
set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
        incr flops
    }
}
set report [open $::env(FLOW_REPORTS)/$stage.rpt w]
puts $report "stage $stage"
puts $report "cells $cells"
puts $report "flops $flops"
puts $report [format "slvt_share_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]

# Slack of each endpoint, from the end format of report_checks.
proc endpoint_slacks {args} {
    with_output_to_variable text {
        report_checks -format end -endpoint_path_count 1 -group_path_count 1000000 {*}$args
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

if {$timed} {
    foreach {clock corner kind} {core_clk slow max core_clk fast min ring_clk slow max tap_tck slow max} {
        set worst [endpoint_slacks -path_group $clock -corner $corner -path_delay $kind -group_path_count 1]
        set failing [endpoint_slacks -path_group $clock -corner $corner -path_delay $kind -slack_max 0]
        set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0}]
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        puts $report [format "%s_%s_%s_ws_ps %s" $clock $check $corner [expr {[llength $worst] ? [lindex $worst 0] : "none"}]]
        puts $report [format "%s_%s_%s_tns_ps %.1f" $clock $check $corner $tns]
        puts $report [format "%s_%s_%s_failing %d" $clock $check $corner [llength $failing]]
    }
    report_checks -path_group core_clk -corner slow -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
        -digits 1 > $::env(FLOW_REPORTS)/$stage.paths.rpt
}
close $report
