proc eco_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    puts "Error: ECO: $name is not set"
    exit 1
}

set step [eco_env ECO_STEP]
set results [eco_env FLOW_RESULTS]
set work [eco_env ECO_DIR]
set start_db [eco_env ECO_START_DB]
set spef $work/routed.spef
set swaps_file $work/swaps.tsv
set taken_back_file $work/taken_back.tsv

# READ
# One corner a session: its cell libraries and the macros, the database with the RVT abstracts, the parasitics.
proc read_design {{with_spef 1}} {
    foreach lib [concat [eco_env ECO_CORNER_LIBS] [eco_env MACRO_LIBS]] {
        read_liberty $lib
    }
    read_db $::start_db
    # The stages before this one neither read nor offer RVT cells, so their abstracts join the database here.
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
        read_lef [eco_env RVT_LEF]
    }
    if {$with_spef} {
        read_spef $::spef
        # The constraints count port budgets from the tree's mean arrival, as after the clock tree stage.
        set ::clock_tree_built 1
        read_sdc [eco_env ECO_SDC]
        set_propagated_clock [all_clocks]
    }
}

# Library cell of the same function, size and footprint one threshold up, or "" if there is none. The kit's fast RVT
# library times the XOR, XNOR and half-adder cells with other arcs than its LVT library and the slow and typical RVT
# ones, so those cells keep their threshold.
proc higher_vt {master} {
    if {[regexp {^(XOR2|XNOR2|HA)} $master]} {
        return ""
    }
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
        set target ${base}_ASAP7_75t_L
    } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        set target ${base}_ASAP7_75t_R
    } else {
        return ""
    }
    if {[[ord::get_db] findMaster $target] eq "NULL" || [get_lib_cells -quiet */$target] eq ""} {
        return ""
    }
    return $target
}

# Outline and pins of two masters agree: size, pin names, directions and pin shapes on every layer.
proc same_footprint {from to} {
    set a [[ord::get_db] findMaster $from]
    set b [[ord::get_db] findMaster $to]
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
        return 0
    }
    set shapes {}
    foreach master [list $a $b] {
        set pins {}
        foreach mterm [$master getMTerms] {
            set boxes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
        }
        lappend shapes [lsort $pins]
    }
    return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

proc read_table {path} {
    set rows {}
    if {[file exists $path]} {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            lappend rows [split $line \t]
        }
        close $file
    }
    return $rows
}

proc write_table {path header rows} {
    set file [open $path w]
    puts $file "# $header"
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

# Swaps that stand: those chosen, less those taken back.
proc standing_swaps {} {
    set back {}
    foreach row [read_table $::taken_back_file] {
        dict set back [lindex $row 0] 1
    }
    set swaps {}
    foreach row [read_table $::swaps_file] {
        lassign $row name from to
        if {![dict exists $back $name]} {
            lappend swaps [list $name $from $to]
        }
    }
    return $swaps
}

proc apply_swaps {swaps} {
    foreach row $swaps {
        lassign $row name from to
        set inst [get_cells -quiet $name]
        if {$inst eq "" || [get_property $inst ref_name] ne $from} {
            puts "Error: ECO: $name is not a $from"
            exit 1
        }
        replace_cell $inst $to
    }
}

# Fixes from ECO_FIXES: {instance master-before master-after}, each checked for outline and pins.
proc read_fixes {} {
    set fixes {}
    if {![info exists ::env(ECO_FIXES)] || $::env(ECO_FIXES) eq ""} {
        return $fixes
    }
    if {![file readable $::env(ECO_FIXES)]} {
        puts "Error: ECO: the fix table $::env(ECO_FIXES) is missing"
        exit 1
    }
    foreach row [read_table $::env(ECO_FIXES)] {
        if {[llength $row] != 2} {
            puts "Error: ECO: fix line not understood: [join $row { }]"
            exit 1
        }
        lassign $row name to
        set inst [sta::find_instance $name]
        if {$inst eq "NULL"} {
            puts "Error: ECO: fix names no instance $name"
            exit 1
        }
        set from [[[sta::sta_to_db_inst $inst] getMaster] getName]
        if {[[ord::get_db] findMaster $to] eq "NULL" || [get_lib_cells -quiet */$to] eq ""} {
            puts "Error: ECO: fix names no library cell $to"
            exit 1
        }
        if {![same_footprint $from $to]} {
            puts "Error: ECO: fix of $name from $from to $to changes its outline or pins"
            exit 1
        }
        lappend fixes [list $name $from $to]
    }
    puts "ECO: [llength $fixes] fixes read from $::env(ECO_FIXES)"
    return $fixes
}

# Ends of paths that break the rule: slack under the margin, or worse than before by more than the tolerance where
# it was under the margin already. 'kind' is max or min.
proc failing_paths {kind margin before} {
    set tolerance [eco_env ECO_TOLERANCE]
    set failing {}
    foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $before $end] && $slack >= [dict get $before $end] - $tolerance} continue
        lappend failing $path
    }
    return $failing
}

proc end_slacks {kind margin} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}


# Pins over their slew, capacitance or fanout limit.
proc electrical_violators {} {
    set pins {}
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Instances that drive the inputs of an instance, and theirs, to the given depth.
proc side_drivers {inst depth} {
    set found {}
    set frontier [list $inst]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach cell $frontier {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} continue
                foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                    set driver_cell [get_cells -quiet -of_objects $driver]
                    if {$driver_cell eq ""} continue
                    lappend found [get_full_name $driver_cell]
                    lappend next $driver_cell
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Takes back the swaps that a failing path or an electrical violation touches, and returns how many. 'current' maps
# each swapped instance to its masters so far, the first one before the ECO; a swap taken back goes one step back.
# On a failing path, the swaps of this round near it go first, then any on it, then any near it, and where none is
# near, those in its fan-in cone.
proc take_back {swapped kind margin before reason {round {}}} {
    upvar $swapped current
    set count 0
    set passes 0
    while 1 {
        set names {}
        foreach path [failing_paths $kind $margin $before] {
            set on_path {}
            set inputs {}
            set outputs {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [get_cells -of_objects $pin]
                dict set on_path [get_full_name $inst] $inst
                lappend [expr {[get_property $pin direction] eq "output" ? "outputs" : "inputs"}] $pin
            }
            set found {}
            foreach name [dict keys $on_path] {
                if {[dict exists $current $name] && [dict exists $round $name]} {
                    lappend found $name
                }
            }
            if {![llength $found]} {
                foreach name [dict keys $on_path] {
                    if {[dict exists $current $name]} {
                        lappend found $name
                    }
                }
            }
            # The timer takes the slowest edge over a cell's inputs, and a load's pin capacitance counts, so a swap
            # beside the path slows it too: the loads of its nets and the drivers of its cells' inputs, two levels back.
            if {![llength $found]} {
                set near {}
                foreach pin $outputs {
                    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
                        dict set near [get_full_name [get_cells -of_objects $load]] 1
                    }
                }
                foreach inst [dict values $on_path] {
                    foreach driver [side_drivers $inst 2] {
                        dict set near $driver 1
                    }
                }
                # A swapped flop loads its clock net otherwise, which moves the clock of its neighbours.
                foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
                    if {[get_property $pin is_port]} continue
                    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
                        if {![sta::is_clock $clock_pin]} continue
                        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"] {
                            dict set near [get_full_name [get_cells -of_objects $load]] 1
                        }
                    }
                }
                foreach which {round any} {
                    foreach name [dict keys $near] {
                        if {[dict exists $current $name] && ($which eq "any" || [dict exists $round $name])} {
                            lappend found $name
                        }
                    }
                    if {[llength $found]} break
                }
            }
            # Otherwise the swaps in the end's fan-in cone go back, this round's first.
            if {![llength $found]} {
                set cone [lmap cell [all_fanin -to [get_property $path endpoint] -flat -only_cells] {get_full_name $cell}]
                foreach which {round any} {
                    foreach name $cone {
                        if {[dict exists $current $name] && ($which eq "any" || [dict exists $round $name])} {
                            lappend found $name
                        }
                    }
                    if {[llength $found]} break
                }
            }
            if {![llength $found]} {
                report_checks -path_delay $kind -to [get_property $path endpoint] -fields {slew cap} -digits 2
                puts "Error: ECO: [get_full_name [get_property $path endpoint]] fails ($reason) and no swap lies in its cone"
                exit 1
            }
            foreach name $found {
                dict set names $name 1
            }
        }
        foreach pin [electrical_violators] {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net eq ""} continue
            foreach other [get_pins -quiet -of_objects $net] {
                set name [get_full_name [get_cells -of_objects $other]]
                if {[dict exists $current $name]} {
                    dict set names $name 1
                }
            }
        }
        if {![dict size $names]} {
            return $count
        }
        incr passes
        if {$passes > 100} {
            puts "Error: ECO: taking swaps back does not end ($reason)"
            exit 1
        }
        foreach name [dict keys $names] {
            set masters [dict get $current $name]
            set tried [lindex $masters end]
            set masters [lrange $masters 0 end-1]
            replace_cell [get_cells $name] [lindex $masters end]
            if {[llength $masters] > 1} {
                dict set current $name $masters
            } else {
                dict unset current $name
            }
            lappend ::taken_back [list $name [lindex $masters end] $tried $reason]
            incr count
        }
    }
}

# Worst slack over an instance's pins, for setup.
proc instance_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells that may move: standard cells with a higher flavour but no clock gate, latch or cell of the clock tree. A flop
# may move, its clock pin staying on the tree's net; any other cell with a pin on a clock net stays.
proc candidates {} {
    set list {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$master getName]
        if {[regexp {^(ICG|DHL|DLL)} $name]} continue
        set flop [regexp {^(SDF|DFF)} $name]
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && (!$flop || [$iterm isOutputSignal])} {
                set on_clock 1
                break
            }
        }
        if {$on_clock} continue
        # The database escapes the hierarchy's slashes and brackets in flat names; the timer's names have none.
        set sta_name [string map {\\ ""} [$inst getName]]
        # Cells that the timer counts in a clock network, such as those ahead of the tree's root, stay too.
        if {[info commands sta::is_clock] ne ""} {
            foreach pin [get_pins -quiet -of_objects [get_cells $sta_name]] {
                if {[sta::is_clock $pin] && !($flop && [get_property $pin direction] eq "input")} {
                    set on_clock 1
                    break
                }
            }
            if {$on_clock} continue
        }
        set target [higher_vt $name]
        if {$target eq ""} continue
        lappend list [list $sta_name $name $target]
    }
    return $list
}

switch $step {
    extract {
        read_design 0
        # The routed database as DEF: the start against which sign-off holds the final layout ([frozen]).
        write_def $results/5_route.def
        # Cut resistances as the kit's RC file gives them (in kilohm there), which the extraction reads from the
        # technology; the LEF leaves them out.
        foreach {layer ohms} [eco_env ECO_CUT_OHMS] {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        extract_parasitics -ext_model_file [eco_env RCX_RULES]
        write_spef $spef
        puts "ECO: parasitics of the routed database written to $spef"
    }

    choose {
        read_design
        set margin [eco_env ECO_SETUP_MARGIN]
        set before [end_slacks max $margin]
        puts [format "ECO: %d ends under the setup margin of %s ps before the swap" [dict size $before] $margin]
        report_worst_slack -max -digits 2

        set fixes [read_fixes]
        set fixed {}
        foreach row $fixes {
            dict set fixed [lindex $row 0] 1
        }
        apply_swaps $fixes

        # Pairs are checked once for outline and pins.
        set pairs {}
        set pool {}
        foreach row [candidates] {
            lassign $row name from to
            if {[dict exists $fixed $name]} continue
            if {![dict exists $pairs "$from $to"]} {
                dict set pairs "$from $to" [same_footprint $from $to]
            }
            if {![dict get $pairs "$from $to"]} {
                puts "ECO: $from and $to differ in outline or pins; $name stays"
                continue
            }
            lappend pool $row
        }
        puts [format "ECO: %d candidate cells in %d pairs" [llength $pool] [dict size $pairs]]

        # Rounds: the cells whose slack exceeds the margin by the round's step are swapped together; paths that
        # then break the rule give their swaps back, and those cells are not tried again. Each later round times the
        # cells left again, and SLVT cells that reached LVT may go on to RVT.
        set swapped {}
        set refused {}
        foreach step_ps [eco_env ECO_STEPS] {
            # All cells are timed before any is swapped, since each swap makes the timer update again.
            set round {}
            set next_pool {}
            set chosen {}
            foreach row $pool {
                lassign $row name from to
                if {[dict exists $refused $name]} continue
                if {[instance_slack [get_cells $name]] >= $margin + $step_ps} {
                    lappend chosen $row
                } else {
                    lappend next_pool $row
                }
            }
            foreach row $chosen {
                lassign $row name from to
                replace_cell [get_cells $name] $to
                if {[dict exists $swapped $name]} {
                    dict lappend swapped $name $to
                } else {
                    dict set swapped $name [list $from $to]
                }
                dict set round $name 1
                set further [higher_vt $to]
                if {$further ne "" && [same_footprint $to $further]} {
                    lappend next_pool [list $name $to $further]
                }
            }
            set ::taken_back {}
            set back [take_back swapped max $margin $before "setup, round $step_ps" $round]
            foreach row $::taken_back {
                dict set refused [lindex $row 0] 1
            }
            set pool [lmap row $next_pool {expr {[dict exists $refused [lindex $row 0]] ? [continue] : $row}}]
            puts [format "ECO: round of %s ps: %d swapped, %d taken back, %d swaps stand" $step_ps [dict size $round] \
                $back [dict size $swapped]]
        }
        report_worst_slack -max -digits 2

        # The list gives each cell's master before and after.
        set rows {}
        foreach name [lsort [dict keys $swapped]] {
            set masters [dict get $swapped $name]
            lappend rows [list $name [lindex $masters 0] [lindex $masters end]]
        }
        write_table $swaps_file "instance, master before, master after; written by the ECO stage's choose step" $rows
        write_table $taken_back_file "instance, master kept, master tried, reason; written by the ECO stage's check steps" {}
        puts [format "ECO: %d swaps chosen" [llength $rows]]
    }

    check {
        # A slower cell only lengthens paths, so hold is checked where it was met, and setup in the other mode.
        read_design
        set kind [eco_env ECO_CHECK]
        set margin [eco_env [expr {$kind eq "max" ? "ECO_SETUP_MARGIN" : "ECO_HOLD_MARGIN"}]]
        apply_swaps [read_fixes]
        set before [end_slacks $kind $margin]
        set swaps [standing_swaps]
        apply_swaps $swaps
        set current {}
        foreach row $swaps {
            dict set current [lindex $row 0] [lrange $row 1 2]
        }
        set ::taken_back {}
        set what "[eco_env ECO_MODE] [expr {$kind eq "max" ? "setup" : "hold"}] [eco_env ECO_CORNER]"
        set back [take_back current $kind $margin $before $what]
        write_table $taken_back_file "instance, master kept, master tried, reason; written by the ECO stage's check steps" \
            [concat [read_table $taken_back_file] $::taken_back]
        report_worst_slack -$kind -digits 2
        puts [format "ECO: %s: %d swaps checked, %d taken back" $what [llength $swaps] $back]
    }

    write {
        read_design 0
        set swaps [standing_swaps]
        set block [ord::get_db_block]
        set count 0
        foreach row $swaps {
            lassign $row name from to
            set found [sta::find_instance $name]
            set inst [expr {$found eq "NULL" ? "NULL" : [sta::sta_to_db_inst $found]}]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
                puts "Error: ECO: $name is not a $from"
                exit 1
            }
            if {![same_footprint $from $to]} {
                puts "Error: ECO: $from and $to differ in outline or pins"
                exit 1
            }
            $inst swapMaster [[ord::get_db] findMaster $to]
            incr count
        }
        puts "ECO: $count cells swapped to a higher threshold"
        foreach row [read_fixes] {
            lassign $row name from to
            [sta::sta_to_db_inst [sta::find_instance $name]] swapMaster [[ord::get_db] findMaster $to]
        }
        write_db $results/5_eco.odb
        write_def $results/5_eco.def
        write_verilog $results/5_eco.v
        foreach {layer ohms} [eco_env ECO_CUT_OHMS] {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        extract_parasitics -ext_model_file [eco_env RCX_RULES]
        write_spef $results/5_eco.spef
    }

    fixes {
        # Reads and checks the fix table alone.
        read_design 0
        read_fixes
    }

    default {
        puts "Error: ECO: unknown step $step"
        exit 1
    }
}
