foreach name {LAYOUT_START_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "miss input $name is not set"
        exit 1
    }
}
foreach path [list $::env(LAYOUT_START_DB)] {
    if {![file readable $path]} {
        puts "miss input $path is missing"
        exit 1
    }
}
read_db $::env(LAYOUT_START_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STARTING UTILIZATION
# Cells and macros over the core, the keep-out counted as core. The netlist is the synthesized one with its scan
# flops, as the floorplan stage leaves it before placement repair; taps are left out as they are not part of it.
set target 54.0
set tolerance 1.0
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {!$cells || $core_area <= 0} {
    puts "miss starting_utilization_pct none $target+-$tolerance (no cells or no rows in $::env(LAYOUT_START_DB))"
    exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "ok" : "miss"}]
puts [format "%s starting_utilization_pct %.1f %.1f+-%.1f (%d cells of %.0f um2 and macros of %.0f um2 in a core of %.2f x %.2f um)" \
    $verdict $utilization $target $tolerance $cells $cell_area $macro_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
if {$verdict eq "miss"} {
    exit 1
}
