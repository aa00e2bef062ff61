set misses 0

proc result {name figure limit {note ""} {bound "<="}} {
    set met [expr {$bound eq "<=" ? $figure <= $limit : $figure >= $limit}]
    set verdict [expr {$limit ne "none" && $met ? "ok" : "miss"}]
    if {$verdict eq "miss"} {
        incr ::misses
    }
    set line [format "%s %s %.1f %s" $verdict $name $figure [expr {$limit eq "none" ? "none" : "$bound$limit"}]]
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

# MACRO CLOCK SCHEDULE
# The macro clock pins of core_clk run ahead of the mean register by a lead, in ps. Its least value spares the hold
# cells at the macro inputs. Its largest keeps the setup of the macro inputs at SS and the hold of the macro read paths
# at TT and FF. Skew is taken against the scheduled arrival, which is the register mean less the planned lead.
set leads {
    slow {planned 63 least 28 most 85}
    typical {planned 44 least 20 most 150}
    fast {planned 33 least 15 most 150}
}
if {![dict exists $leads $corner]} {
    fail "core_clk_macro_lead_$corner none (the schedule has no such corner)"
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
    set latencies {}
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
        dict set latencies $pin [expr {$arrival - ($edge eq "rise" ? $rise_time : $fall_time)}]
    }

    # REGISTER MEAN
    set total 0.0
    set registers 0
    dict for {pin latency} $latencies {
        if {$pin ni $macro_pins} {
            set total [expr {$total + $latency}]
            incr registers
        }
    }
    if {!$registers} {
        fail "${name}_registers 0 none"
    }
    set mean [expr {$total / $registers}]

    # SKEW AGAINST THE SCHEDULE
    set planned [expr {$name eq "core_clk" ? [dict get $leads $corner planned] : 0}]
    set latest -Inf
    set latest_offset -Inf
    set earliest_offset Inf
    set leads_seen {}
    dict for {pin latency} $latencies {
        set offset $latency
        if {$pin in $macro_pins} {
            set offset [expr {$latency + $planned}]
            dict set leads_seen [get_full_name $pin] [expr {$mean - $latency}]
        }
        if {$latency > $latest} {
            set latest $latency
            set latest_pin [get_full_name $pin]
        }
        if {$offset > $latest_offset} {
            set latest_offset $offset
            set late_pin [get_full_name $pin]
        }
        if {$offset < $earliest_offset} {
            set earliest_offset $offset
            set early_pin [get_full_name $pin]
        }
    }

    set skew_limit none
    set insertion_limit none
    if {[dict exists $budgets $name]} {
        set skew_limit [dict get $budgets $name skew]
        set insertion_limit [dict get $budgets $name insertion]
    }
    result ${name}_insertion_${corner}_ps $latest $insertion_limit "($latest_pin)"
    result ${name}_skew_${corner}_ps [expr {$latest_offset - $earliest_offset}] $skew_limit \
        [format "(%.1f to %.1f ps against the schedule over %d sinks, earliest %s, latest %s)" \
            $earliest_offset $latest_offset [dict size $latencies] $early_pin $late_pin]

    # MACRO LEAD
    if {$name eq "core_clk"} {
        if {![dict size $leads_seen]} {
            fail "core_clk_macro_lead_${corner}_ps none (no macro clock pin on core_clk)"
        }
        set order [lsort -real -stride 2 -index 1 $leads_seen]
        result core_clk_macro_lead_least_${corner}_ps [lindex $order 1] [dict get $leads $corner least] \
            "(at [lindex $order 0], register mean [format %.1f $mean] ps)" ">="
        result core_clk_macro_lead_most_${corner}_ps [lindex $order end] [dict get $leads $corner most] \
            "(at [lindex $order end-1], over [dict size $leads_seen] macro clock pins)"
        set lead_sum [tcl::mathop::+ {*}[dict values $leads_seen]]
        puts [format "info core_clk_macro_lead_mean_%s_ps %.1f (planned %s)" $corner \
            [expr {$lead_sum / [dict size $leads_seen]}] [dict get $leads $corner planned]]
    }
}

foreach name [dict keys $budgets] {
    if {$name ni $clock_names} {
        fail "${name}_sinks 0 none (the constraints define no such clock)"
    }
}

if {$misses} {
    exit 1
}
