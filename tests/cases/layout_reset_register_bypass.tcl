read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# CORE RESET REGISTER BYPASSED
# Every load of the core reset register moves to the output net of the synchronizer's second stage, which clears
# asynchronously, as the reset was wired before it was registered. The polarity is not kept; only the paths count.
proc find_flop {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}
set register [find_flop {u_core_reset_sync/g_edge.stage3*}]
set stage2 [find_flop {u_core_reset_sync/stage2*}]
set register_net [[$register findITerm QN] getNet]
set stage2_net [[$stage2 findITerm QN] getNet]
set moved 0
foreach iterm [$register_net getITerms] {
    if {[$iterm getInst] eq $register} continue
    $iterm disconnect
    $iterm connect $stage2_net
    incr moved
}
puts "$moved loads of [$register getName] moved to net [$stage2_net getName]"

write_db $::env(FAULTY_ODB)
