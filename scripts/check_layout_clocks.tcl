set misses 0

proc result {name figure limit {note ""}} {
    set verdict [expr {$limit ne "none" && $figure <= $limit ? "ok" : "miss"}]
    if {$verdict eq "miss"} {
        incr ::misses
    }
    set line [format "%s %s %.1f %s" $verdict $name $figure [expr {$limit eq "none" ? "none" : "<=$limit"}]]
    puts [string trimright "$line $note"]
}

proc fail {text} {
    puts "miss $text"
    exit 1
}

# INPUTS
foreach name {LAYOUT_ODB LAYOUT_SPEF LAYOUT_SDC CORNER CORNER_LIBS MACRO_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "input $name is not set"
    }
}
set corner $::env(CORNER)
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

# One corner a session, since parasitics read for a second corner would mix into the first one's delays.
read_spef $::env(LAYOUT_SPEF)

# BUDGETS
# Skew and insertion delay in ps. The insertion limit is given for the slow corner and holds at the faster ones too.
set budgets {
    core_clk {skew 50 insertion 400}
    ring_clk {skew 50 insertion 400}
    tap_tck {skew 50 insertion 400}
}

# SINKS
# Flop clock pins at their active edge and every macro clock pin. Clock gates are not sinks.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
set macro_pins {}
foreach master [dict keys $macro_masters] {
    foreach cell [get_cells -hierarchical * -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend macro_pins $pin
            }
        }
    }
}
if {[dict size $macro_masters] && ![llength $macro_pins]} {
    fail "macro_clock_pins none found on [join [dict keys $macro_masters] {, }]"
}

set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach name [lsort $clock_names] {
    set clock [get_clocks $name]
    lassign [lmap time [[lindex $clock 0] waveform] {sta::time_sta_ui $time}] rise_time fall_time
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set sinks $pin rise
    }
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
        dict set sinks $pin fall
    }
    foreach pin $macro_pins {
        if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
            dict set sinks $pin rise
        }
    }
    if {![dict size $sinks]} {
        fail "${name}_sinks 0 none"
    }

    # The latency is taken midway between the early and late arrival, so that the derates do not count as skew.
    set latest -Inf
    set earliest Inf
    dict for {pin edge} $sinks {
        with_output_to_variable text {
            report_arrival -digits 3 $pin
        }
        set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
        set pattern "\\($name $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
        if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
            fail "${name}_arrival unparsed at [get_full_name $pin]: [string trim $text]"
        }
        if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
            set arrival [expr {($rise_early + $rise_late) / 2.0}]
        } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
            set arrival [expr {($fall_early + $fall_late) / 2.0}]
        } else {
            fail "${name}_arrival none at [get_full_name $pin]: [string trim $text]"
        }
        set latency [expr {$arrival - ($edge eq "rise" ? $rise_time : $fall_time)}]
        if {$latency > $latest} {
            set latest $latency
            set latest_pin [get_full_name $pin]
        }
        if {$latency < $earliest} {
            set earliest $latency
            set earliest_pin [get_full_name $pin]
        }
    }

    set skew_limit none
    set insertion_limit none
    if {[dict exists $budgets $name]} {
        set skew_limit [dict get $budgets $name skew]
        set insertion_limit [dict get $budgets $name insertion]
    }
    result ${name}_insertion_${corner}_ps $latest $insertion_limit "($latest_pin)"
    result ${name}_skew_${corner}_ps [expr {$latest - $earliest}] $skew_limit \
        [format "(%.1f to %.1f ps over %d sinks, earliest %s)" $earliest $latest [dict size $sinks] $earliest_pin]
}

foreach name [dict keys $budgets] {
    if {$name ni $clock_names} {
        fail "${name}_sinks 0 none (the constraints define no such clock)"
    }
}

if {$misses} {
    exit 1
}
