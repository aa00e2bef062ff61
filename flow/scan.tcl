# SCAN HELPERS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates and buffers, and the number of inversions on the way.
proc clock_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set net [$clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
            if {[string match INV* [[$inst getMaster] getName]]} {
                incr inversions
            }
        } else {
            return ""
        }
    }
    return ""
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && [$inst findITerm CLK] ne "NULL"}
}

# A flop whose data cone, within a few gates, starts at a flop of another clock is a synchronizer's first stage.
proc crosses_clocks {inst} {
    set own [dict get $::domain [$inst getName]]
    set frontier [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[dict exists $::domain [$source getName]]} {
                if {[dict get $::domain [$source getName]] ne $own} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}

proc clock_domains {block} {
    set domain [dict create]
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root eq ""} {
            error "no clock port found behind [$inst getName]"
        }
        dict set domain [$inst getName] [lindex $root 0]
    }
    return $domain
}
