source $::env(FLOW_DIR)/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# CORE SIZE
# The scan flops are swapped in after this stage, so their growth is counted now.
set twins [dict create {*}$::env(SCAN_TWINS)]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    regexp {^(.*)_ASAP7_75t_(.*)$} [$master getName] -> base vt
    if {[info exists base] && [dict exists $twins $base]} {
        set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"]
        set growth [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
        set scan_growth [expr {$scan_growth + $growth}]
    }
    unset -nocomplain base
}

set site_width 0.054
# Heights on 2.16 um keep macros flush with the core edge and their M4 pins on track; widths on 0.432 um suit sites and M5.
set height_step 2.16
set width_step 0.432
set margin $::env(CORE_MARGIN)
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_area [expr {($cell_area + $scan_growth + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    set core_width [snap [expr {sqrt($core_area * $::env(CORE_ASPECT))}] $width_step]
    set core_height [snap [expr {$core_area / $core_width}] $height_step]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $scan_growth $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$core_left $core_bottom $core_right $core_top" -site $::env(SITE)
source $::env(TRACKS_TCL)
source $::env(FLOW_DIR)/constraints.tcl

# MACROS
proc macro_of {wrapper} {
    set inst [$::block findInst "$wrapper/u_macro"]
    if {$inst eq "NULL"} {
        error "macro $wrapper/u_macro is missing from the netlist"
    }
    return $inst
}

proc put_macro {wrapper x y orientation} {
    set inst [macro_of $wrapper]
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set bank_master [[macro_of [lindex $::env(BANK_MACROS) 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel $::env(BANK_CHANNEL)
set keepout $::env(KEEPOUT_SIZE)

# Banks 0 and 1 along the north edge, banks 2 and 3 along the south edge. Each bank's low half is mirrored so that
# the pin edges of its pair face the channel between them.
set bank_x [expr {$core_left + [snap $::env(WEST_BAND) $site_width]}]
set row_end [expr {$bank_x + 4 * $bank_width + 2 * $channel}]
if {$row_end > $die_width - $keepout} {
    error [format "bank rows end at %.2f um, past the keep-out at %.2f um" $row_end [expr {$die_width - $keepout}]]
}
set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom
foreach {low high} $::env(BANK_MACROS) row {north north south south} position {0 1 0 1} {
    set y [set ${row}_y]
    set x [expr {$bank_x + $position * (2 * $bank_width + $channel)}]
    put_macro $low $x $y MY
    put_macro $high [expr {$x + $bank_width + $channel}] $y R0
}

# The context register files face each other across a narrow channel at the west end of the central band.
set context_master [[macro_of [lindex $::env(CONTEXT_MACROS) 0]] getMaster]
set context_width [expr {double([$context_master getWidth]) / $dbu}]
set context_height [expr {double([$context_master getHeight]) / $dbu}]
set band_bottom [expr {$south_y + $bank_height}]
set band_top $north_y
set context_x [expr {$core_left + [snap $::env(CONTEXT_WEST) $site_width]}]
set context_y [expr {round(($band_bottom + $band_top - $context_height) / 2 / $height_step) * $height_step}]
put_macro [lindex $::env(CONTEXT_MACROS) 0] $context_x $context_y MY
put_macro [lindex $::env(CONTEXT_MACROS) 1] [expr {$context_x + $context_width + $::env(CONTEXT_CHANNEL)}] $context_y R0

# The parent table halves are stacked in the north part of the east band, pins facing merge to the east. A gap
# between them keeps the router's wire into the lowest pin of the upper half clear of the lower half's M4.
set parent_master [[macro_of [lindex $::env(PARENT_MACROS) 0]] getMaster]
set parent_height [expr {double([$parent_master getHeight]) / $dbu}]
set parent_x [expr {$core_left + [snap [expr {$row_end - $core_left + $::env(PARENT_GAP)}] $site_width]}]
set parent_y [expr {$core_top - $::env(PARENT_GAP) + $::env(PARENT_STACK_GAP)}]
foreach wrapper $::env(PARENT_MACROS) {
    set parent_y [expr {$parent_y - $::env(PARENT_STACK_GAP) - $parent_height}]
    put_macro $wrapper $parent_x $parent_y MY
}

# MACRO CHECK
set allowed {R0 MY MX R180}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ni $allowed || [$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] is not fixed in one of $allowed"
    }
    if {[$box xMin] < [um $core_left] || [$box yMin] < [um $core_bottom] ||
            [$box xMax] > [um $core_right] || [$box yMax] > [um $core_top]} {
        error "[$inst getName] is not inside the core"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "[$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# KEEP-OUT
# The monitor's corner is closed to cells, to wires on every layer and to pins.
set keepout_box [list [expr {$die_width - $keepout}] 0 $die_width $keepout]
create_blockage -region $keepout_box
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [um $keepout] || [$box xMax] <= [um [lindex $keepout_box 0]]} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([um [lindex $keepout_box 0]] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {um $value}]
    }
}

# TAPS
# Row pieces narrower than MIN_ROW_GAP beside macros would get no tap, so they are dropped.
tapcell -row_min_width $::env(MIN_ROW_GAP) -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

set stage 1_floorplan
set timed 0
source $::env(FLOW_DIR)/report.tcl
write_db $::env(FLOW_RESULTS)/1_floorplan.odb
