source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOW_RESULTS)/3_place.odb
source $::env(FLOW_DIR)/constraints.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PINS
# The macros' clock pins leave the net while the tree is built, since the tree builder would give them a tree of their
# own that runs well ahead of the registers. Each then gets a buffer of its own beside the nearest leaf buffer of the
# register tree, driven from the same net, so that it is clocked with the registers.
set macro_clocks {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach pin $::env(MACRO_CLOCK_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# TREES
# Each list is one argument: the builder picks from it by load. It aims the nets inside the tree at the clock-path slew
# limit, and routing then took some pins past the constraints' 80 ps, so while it builds the limit is set lower. The
# constraints are read again once the tree stands.
set_max_transition -clock_path $::env(CTS_TREE_SLEW) [all_clocks]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -tree_buf $::env(CTS_TREE_BUFFER) \
    -sink_clustering_buffer $::env(CTS_SINK_BUFFERS) -sink_clustering_enable -balance_levels {*}$::env(CTS_ARGS)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffers of the tree below a net, not behind clock gates, whose outputs reach flop clock pins.
proc leaf_buffers {net} {
    set leaves {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
                set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
                if {[[$inst getMaster] isBlock] || [llength $inputs] != 1 || [llength $outputs] != 1} continue
                set out_net [[lindex $outputs 0] getNet]
                if {$out_net eq "NULL"} continue
                foreach sink [$out_net getITerms] {
                    if {[$sink isInputSignal] && [[$sink getInst] findITerm SI] ne "NULL"} {
                        lappend leaves $inst
                        break
                    }
                }
                lappend next $out_net
            }
        }
        set frontier $next
    }
    return $leaves
}

# MACRO BUFFER SPOTS
# A row that ends at a macro's halo draws its supply through the M1 and M2 rails from the last M5 strap before the
# halo. Two macro buffers at such a row end, on one VSS rail, made the worst IR drop of build P (run r20's record).
# So a macro buffer stays at least one M5 strap pitch clear of each macro's halo along its row, which puts a strap
# on each side of it, and a buffer that lands within two rows of another one moves four rows up, onto rails of its own.
# The macros' boxes come from the walk over the instances at the top.
set macro_clearance [expr {round(($::env(MACRO_HALO) + $::env(STRAP_M5_PITCH)) * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_buffer_spots {}
proc clear_spot {buffer x y} {
    set width [[$buffer getMaster] getWidth]
    for {set pass 0} {$pass < 4} {incr pass} {
        # Spans of the buffer's row barred by the macros beside it, merged where they meet or overlap.
        set spans {}
        foreach box $::macro_boxes {
            lassign $box x_min y_min x_max y_max
            if {$y + $::row_height <= $y_min || $y >= $y_max} continue
            lappend spans [list [expr {$x_min - $::macro_clearance - $width}] [expr {$x_max + $::macro_clearance}]]
        }
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {[llength $merged] && $low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
            } else {
                lappend merged $span
            }
        }
        set moved 0
        foreach span $merged {
            lassign $span low high
            if {$x > $low && $x < $high} {
                set x [expr {$x - $low < $high - $x ? $low : $high}]
                set moved 1
            }
        }
        foreach spot $::macro_buffer_spots {
            lassign $spot other_x other_y
            if {abs($x - $other_x) < $::macro_clearance && abs($y - $other_y) < 2 * $::row_height} {
                set y [expr {$other_y + 4 * $::row_height}]
                set moved 1
            }
        }
        if {!$moved} break
    }
    lappend ::macro_buffer_spots [list $x $y]
    return [list $x $y]
}

set buffer_master [$db findMaster $::env(CTS_MACRO_BUFFER)]
set branch_master [$db findMaster $::env(CTS_MACRO_BRANCH_BUFFER)]
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e30
    foreach leaf [leaf_buffers $net] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        $iterm connect $net
        continue
    }
    # Climbing the tree clocks the macro earlier by a buffer a level, which spares hold buffers on its inputs.
    set feed [$nearest getITerms]
    for {set level 0} {$level <= $::env(MACRO_CLOCK_LEAD_LEVELS)} {incr level} {
        set input [lindex [lmap term $feed {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set driver [driver_of [$input getNet]]
        if {$level == $::env(MACRO_CLOCK_LEAD_LEVELS) || $driver eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} break
        set feed [[$driver getInst] getITerms]
    }

    # MACRO BRANCHES
    # The macros that hang on one tree net share a branch buffer beside the tree cell on that net, so the net gains one
    # short stub. The long wires to the macros load the branch and not the registers' nets. Each macro's own buffer
    # stands halfway between the branch buffer and the macro's clock pin, which splits the long wire in two.
    set tree_net [$input getNet]
    set tree_name [$tree_net getName]
    if {![info exists branches($tree_name)]} {
        set branch [odb::dbInst_create $block $branch_master "clock_macro_branch_[array size branches]"]
        set branch_net [odb::dbNet_create $block "clock_macro_branch_net_[array size branches]"]
        $branch_net setSigType CLOCK
        [$branch findITerm A] connect $tree_net
        [$branch findITerm Y] connect $branch_net
        $branch setLocation {*}[[$input getInst] getLocation]
        $branch setPlacementStatus PLACED
        set branches($tree_name) $branch_net
        set branches_cell($tree_name) $branch
    }
    set buffer [odb::dbInst_create $block $buffer_master "clock_macro_buffer_$index"]
    set out_net [odb::dbNet_create $block "clock_macro_net_$index"]
    $out_net setSigType CLOCK
    [$buffer findITerm A] connect $branches($tree_name)
    [$buffer findITerm Y] connect $out_net
    $iterm connect $out_net
    lassign [$branches_cell($tree_name) getLocation] branch_x branch_y
    $buffer setLocation {*}[clear_spot $buffer [expr {($branch_x + round($pin_x)) / 2}] \
        [expr {($branch_y + round($pin_y)) / 2}]]
    $buffer setPlacementStatus PLACED
    incr index
}
puts "Clock tree: $index macro clock pins hung on the register tree through [array size branches] branch buffers"
detailed_placement

source $::env(FLOW_DIR)/scan_reorder.tcl

# REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Hold goes first, so that the hold step within setup repair, which pads with plain buffers, finds little left.
source $::env(FLOW_DIR)/hold.tcl
repair_hold
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set stage 4_cts
set timed 1
source $::env(FLOW_DIR)/report.tcl
report_clock_skew -digits 1 > $::env(FLOW_REPORTS)/4_cts.skew.rpt
write_db $::env(FLOW_RESULTS)/4_cts.odb
