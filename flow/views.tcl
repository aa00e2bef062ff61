# One corner a session, since with several loaded the fast view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if {$::env(VIEW) eq "abstract"} {

    # KEEP-OUT
    # The monitor corner is blocked on every layer inside the block, but the top places the monitor and routes to it
    # there, so the blockages leave the abstract and the corner gets no obstruction.
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$keepout ne "" && $corners ne $keepout} {
            error "blockages cover more than one area: $keepout and $corners"
        }
        set keepout $corners
        odb::dbObstruction_destroy $obstruction
    }
    if {$keepout eq ""} {
        error "no keep-out blockage in $::env(VIEW_DB)"
    }
    puts "keep-out: [lmap value $keepout { expr {double($value) / $dbu} }] um"

    # POWER PINS
    # Only the M9 straps are supply pins in the database. The top may join the grid on either layer, so the M8 straps
    # become pins too.
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        set pinned {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pinned [[$box getTechLayer] getName]
            }
        }
        foreach layer_name $::env(VIEW_POWER_LAYERS) {
            if {$layer_name in $pinned} continue
            set layer [$tech findLayer $layer_name]
            set bpin [odb::dbBPin_create $bterm]
            set straps 0
            foreach swire [[$bterm getNet] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
                    if {[$sbox getWireShapeType] ne "STRIPE"} continue
                    odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                    incr straps
                }
            }
            if {$straps == 0} {
                error "[$bterm getName] has no straps on $layer_name"
            }
            $bpin setPlacementStatus FIRM
            puts "[$bterm getName]: $straps pins added on $layer_name"
        }
    }

    # ABSTRACT
    set draft $::env(VIEW_OUT).draft
    write_abstract_lef -bloat_occupied_layers $draft

    # OBSTRUCTIONS
    # Every occupied layer is closed over the die except the keep-out. The supply layers carry nothing but straps, all
    # of them pins, so they get no obstruction and stay open between the straps.
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2
    lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
    set open_die {}
    if {$keep_y1 > $die_y1} { lappend open_die [list $die_x1 $die_y1 $die_x2 $keep_y1] }
    if {$keep_y2 < $die_y2} { lappend open_die [list $die_x1 $keep_y2 $die_x2 $die_y2] }
    if {$keep_x1 > $die_x1} { lappend open_die [list $die_x1 $keep_y1 $keep_x1 $keep_y2] }
    if {$keep_x2 < $die_x2} { lappend open_die [list $keep_x2 $keep_y1 $die_x2 $keep_y2] }
    set die_rect [format "RECT  %s %s %s %s ;" {*}[lmap value [list $die_x1 $die_y1 $die_x2 $die_y2] {
        format %g [expr {double($value) / $dbu}]
    }]]

    set input [open $draft]
    set output [open $::env(VIEW_OUT) w]
    set section pins
    set layer_name ""
    while {[gets $input line] >= 0} {
        set text [string trim $line]
        if {$section eq "pins" && $text eq "OBS"} {
            set section obstructions
        } elseif {$section eq "obstructions" && $text eq "END"} {
            set section end
        } elseif {$section eq "obstructions"} {
            if {[regexp {^LAYER (\S+) ;$} $text -> layer_name]} {
                if {$layer_name ni $::env(VIEW_POWER_LAYERS)} {
                    puts $output $line
                }
            } elseif {$text ne $die_rect} {
                error "unexpected obstruction on $layer_name: $text"
            } elseif {$layer_name ni $::env(VIEW_POWER_LAYERS)} {
                foreach rect $open_die {
                    puts $output [format "     RECT  %g %g %g %g ;" {*}[lmap value $rect { expr {double($value) / $dbu} }]]
                }
            }
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $draft

} else {

    # PARASITICS AND CONSTRAINTS
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # TIMING VIEW
    write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [$block getName] $::env(VIEW_OUT)

    report_clock_latency -digits 1
}
