set misses 0

proc fail {text} {
    puts "miss $text"
    exit 1
}

# INPUTS
foreach name {LAYOUT_ODB LAYOUT_SPEF LAYOUT_SDC MODE CORNER CORNER_LIBS MACRO_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "input $name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach path [concat $::env(LAYOUT_ODB) $::env(LAYOUT_SPEF) $::env(LAYOUT_SDC) $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    if {![file readable $path]} {
        fail "input $path is missing"
    }
}

# CLOCK-PATH LIMITS OF THE MODE
# The limits are read from the constraint text, in the forms that the team writes: a value and then [all_clocks] or
# [get_clocks {names}], with -rise or -fall optional. Any other form stops the check, so that no limit is lost.
set sdc_file [open $::env(LAYOUT_SDC)]
set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
set limits {}
foreach line [split $sdc_text \n] {
    set line [string trim $line]
    if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} continue
    set pattern {^set_max_transition((?:\s+-(?:clock_path|rise|fall))+)\s+([0-9.]+)\s+\[(all_clocks|get_clocks)\s*([^\]]*)\]\s*(#.*)?$}
    if {![regexp $pattern $line -> options value command names]} {
        fail "clock_path_slew_limit_$mode unparsed line: $line"
    }
    set edges {rise fall}
    if {[regexp {\s-rise} $options] && ![regexp {\s-fall} $options]} {
        set edges rise
    } elseif {[regexp {\s-fall} $options] && ![regexp {\s-rise} $options]} {
        set edges fall
    }
    if {$command eq "all_clocks"} {
        set names *
    }
    foreach name [string map {\{ "" \} ""} $names] {
        foreach edge $edges {
            dict set limits $name $edge $value
        }
    }
}
# The slew of clock pins is a check only where the constraints limit it; otherwise the figures are printed alone.
if {![dict size $limits]} {
    puts "skip clock_path_slew_limit_$mode none ([file tail $::env(LAYOUT_SDC)] sets no set_max_transition -clock_path)"
}

proc limit_of {clock edge} {
    set found none
    dict for {pattern edges} $::limits {
        if {[string match $pattern $clock] && [dict exists $edges $edge]} {
            set value [dict get $edges $edge]
            set found [expr {$found eq "none" ? $value : min($found, $value)}]
        }
    }
    return $found
}

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# One corner a session, since parasitics read for a second corner would mix into the first one's delays.
read_spef $::env(LAYOUT_SPEF)

# SLEW ON THE TREES
# Every cell pin that carries a clock: buffers, inverters, clock gates, muxes, and the clock pins of flops and macros.
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
set worst {}
set pins 0
foreach cell [get_cells -hierarchical *] {
    foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} continue
        incr pins
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            set limited [expr {[limit_of $name rise] ne "none" || [limit_of $name fall] ne "none"}]
            foreach edge {rise fall} {
                set slew [get_property $pin slew_max_$edge]
                set limit [limit_of $name $edge]
                if {$limited && $limit eq "none"} continue
                set over [expr {$limit eq "none" ? $slew : $slew - $limit}]
                if {![dict exists $worst $name] || $over > [lindex [dict get $worst $name] 0]} {
                    dict set worst $name [list $over $slew $limit $edge [get_full_name $pin]]
                }
            }
        }
    }
}
if {!$pins} {
    fail "clock_pin_slew_${mode}_$corner none (no pin carries a clock)"
}

foreach name $clock_names {
    if {![dict exists $worst $name]} {
        fail "${name}_pin_slew_${mode}_${corner}_ps none (the clock reaches no cell pin)"
    }
    lassign [dict get $worst $name] over slew limit edge pin
    set verdict [expr {$limit eq "none" ? "info" : $over <= 0 ? "ok" : "miss"}]
    if {$verdict eq "miss"} {
        incr misses
    }
    puts [format "%s %s_pin_slew_%s_%s_ps %.1f %s (%s at %s)" $verdict $name $mode $corner $slew \
        [expr {$limit eq "none" ? "none" : "<=$limit"}] $edge $pin]
}

if {$misses} {
    exit 1
}
