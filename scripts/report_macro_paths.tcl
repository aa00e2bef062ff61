# Worst slack of each macro's paths at one corner in func, in ps: setup and hold at its data inputs (write paths) and
# from its outputs (read paths). The plan's macro clock schedule derives its bounds from these figures.
proc fail {text} {
    puts "error: $text"
    exit 1
}

foreach name {LAYOUT_ODB LAYOUT_SPEF LAYOUT_SDC CORNER CORNER_LIBS MACRO_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "input $name is not set"
    }
}
foreach path [concat $::env(LAYOUT_ODB) $::env(LAYOUT_SPEF) $::env(LAYOUT_SDC) $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    if {![file readable $path]} {
        fail "input $path is missing"
    }
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# Slack of the worst path, in ps; a pin set without a timed path fails the report.
proc worst {what kind args} {
    set paths [find_timing_paths {*}$args -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        fail "no timed path for $what"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set macros 0
puts "macro\tcell\tcorner\tinput_setup_ps\tinput_hold_ps\tread_setup_ps\tread_hold_ps"
foreach inst [lsort [lmap i [[ord::get_db_block] getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
    set cell [get_cells $inst]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    puts [join [list [string map {\\ {}} $inst] [get_property $cell ref_name] $::env(CORNER) \
        [worst "$inst inputs" max -to $inputs] [worst "$inst inputs" min -to $inputs] \
        [worst "$inst outputs" max -from $outputs] [worst "$inst outputs" min -from $outputs]] "\t"]
    incr macros
}
if {!$macros} {
    fail "no macro in the layout"
}
