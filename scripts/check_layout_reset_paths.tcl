foreach name {LAYOUT_ODB CORNER_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "miss input $name is not set"
        exit 1
    }
}
foreach path [concat $::env(LAYOUT_ODB) $::env(CORNER_LIBS)] {
    if {![file readable $path]} {
        puts "miss input $path is missing"
        exit 1
    }
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# No constraints are read, so every path is unconstrained and none is cut by an exception. The clear and preset
# arcs of the flops are followed, which is how an asynchronously asserted reset reaches logic.
set sta_preset_clear_arcs_enabled 1

proc path_count {from to} {
    return [llength [find_timing_paths -from $from -to $to -unconstrained -group_path_count 1]]
}

# An item that must find no path from the reset ports; a path found is reported in full.
proc no_reset_path {item to text} {
    set paths [path_count $::reset_ports $to]
    puts [format "%s %s %d 0 (paths from the reset ports to %s)" [expr {$paths ? "miss" : "ok"}] $item $paths $text]
    if {$paths} {
        report_checks -from $::reset_ports -to $to -unconstrained -group_path_count 1 -fields {net}
    }
    return [expr {$paths != 0}]
}

proc flop_data_pins {pattern} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm D] ne "NULL"} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
        }
    }
    return $pins
}

set reset_ports [get_ports {core_rst_n ring_rst_n tap_trst_n}]
if {[llength $reset_ports] != 3} {
    puts "miss reset_ports [llength $reset_ports] of 3 reset ports found"
    exit 1
}

# CORE RESET REGISTER
# The core reset must reach the register after its synchronizer through the second stage's clear arc; without
# that path the check could not see an asynchronous reset at all.
set register_pins [flop_data_pins {u_core_reset_sync/g_edge.stage3*}]
set found [expr {[llength $register_pins] ? [path_count [get_ports core_rst_n] $register_pins] : 0}]
puts [format "%s core_reset_register_reached %d >=1 (paths from core_rst_n to the D pin of %d core reset registers)" \
    [expr {$found ? "ok" : "miss"}] $found [llength $register_pins]]
set status [expr {$found ? 0 : 1}]

# TAG GENERATIONS
# No reset overwrites them, so no asynchronously asserted reset may reach their data or enable logic.
set generation_pins [flop_data_pins {u_tag_pool/generation*}]
if {![llength $generation_pins]} {
    puts "miss generation_reset_paths none 0 (no tag generation flop found)"
    exit 1
}
set status [expr {$status | [no_reset_path generation_reset_paths $generation_pins \
    "the D pins of [llength $generation_pins] generation flops"]}]

# OUTPUTS
# Every output but tap_tdo, which tap_trst_n clears asynchronously as IEEE 1149.1 asks, changes only on a clock
# edge.
set outputs [lsearch -all -inline -not -exact [get_ports -filter "direction == output"] [get_ports tap_tdo]]
set status [expr {$status | [no_reset_path output_reset_paths $outputs "[llength $outputs] outputs without tap_tdo"]}]
exit $status
