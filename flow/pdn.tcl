source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_RESULTS)/1_floorplan.odb
source $::env(FLOW_DIR)/constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set keepout $::env(KEEPOUT_SIZE)
source $::env(FLOW_DIR)/bumps.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $::env(STRAP_M6_WIDTH) -pitch $::env(STRAP_M6_PITCH) -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $::env(STRAP_M7_WIDTH) -pitch $::env(STRAP_M7_PITCH) -offset 2.0

# A pair of straps runs under every bump column on M9 and under every bump row on M8, each strap within the pad.
# Further M8 pairs between the rows spread the current over the 50 um between bumps of one rail.
# The columns of the east half, which carries egress and has lost a bump to the monitor, get wider straps.
set spacing $::env(STRAP_TOP_SPACING)
set west_columns [lmap x $bump_columns {expr {$x > $die_width / 2 ? [continue] : $x}}]
set east_columns [lmap x $bump_columns {expr {$x > $die_width / 2 ? $x : [continue]}}]
foreach columns [list $west_columns $east_columns] width [list $::env(STRAP_M9_WIDTH) $::env(STRAP_M9_WIDTH_EAST)] {
    set step [expr {($width + $spacing) / 2}]
    add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $bump_pitch -starts_with POWER \
        -number_of_straps [llength $columns] -offset [expr {[lindex $columns 0] - $step - $core_left}]
}
set width $::env(STRAP_M8_WIDTH)
set step [expr {($width + $spacing) / 2}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $::env(STRAP_M8_PITCH) -starts_with POWER \
    -offset [expr {[lindex $bump_rows 0] - $step - $core_bottom}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps over every macro reach its M4 supply pins and the core grid's M6.
define_pdn_grid -name macros -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# BUMP SOURCES
# Sign-off feeds each supply at points on its M9 strap under every bump's pad, the monitor's bump left out.
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump x y net
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            if {abs($centre - $x) > $half_pad} continue
            foreach offset {-5.0 0.0 5.0} {
                set point_y [expr {$y + $offset}]
                if {$point_y * $dbu > [$wire yMin] && $point_y * $dbu < [$wire yMax]} {
                    dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point_y]
                    incr found
                }
            }
        }
    }
    if {!$found} {
        error "no $net strap under the bump at $x $y"
    }
}
set file [open $::env(FLOW_RESULTS)/power_sources.toml w]
puts $file {[power]}
foreach net {VDD VSS} {
    puts $file "sources.$net = \[\n    [join [dict get $sources $net] ",\n    "],\n\]"
}
close $file
puts "Power grid: [llength $bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"

set stage 2_pdn
set timed 0
source $::env(FLOW_DIR)/report.tcl
write_db $::env(FLOW_RESULTS)/2_pdn.odb
