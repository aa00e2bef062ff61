# SCAN ORDER BY CLOCK LEAF
# Each chain keeps its flops, but once the tree stands they are ordered by the leaf buffer that clocks them, and the
# leaves by the buffer that feeds them. Neighbours on one leaf share their clock path, so the shift path between them
# meets hold without the derates of two branches.
# The falling-edge flops stay first, and a synchronizer's first stage still never ends a chain.
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]
set domain [clock_domains $block]

# A buffer left without loads by the new order goes, with any chain of such buffers ahead of it.
proc drop_unloaded {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        if {[llength [$net getBTerms]]} {
            return
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return
        }
        set inst [$driver getInst]
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[is_flop $inst] || [llength $inputs] != 1 || [[[lindex $inputs 0] getNet] isDoNotTouch]} {
            return
        }
        set upstream [[lindex $inputs 0] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

set file [open $::env(FLOW_RESULTS)/scan_chains.tsv]
gets $file
set chains [dict create]
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain port position name
    dict lappend chains $chain [$block findInst $name]
    dict set ports $chain $port
}
close $file

set listing [open $::env(FLOW_RESULTS)/4_cts.scan_chains.tsv w]
puts $listing "chain\tclock\tposition\tflop"
set shared 0
set total 0
dict for {chain flops} $chains {
    set falling {}
    set leaves [dict create]
    foreach flop $flops {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
            lappend falling $flop
            continue
        }
        set leaf [[driver_of [[$flop findITerm CLK] getNet]] getInst]
        set feed [lindex [lmap term [$leaf getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set parent [driver_of [$feed getNet]]
        set parent [expr {$parent eq "" ? "" : [[$parent getInst] getName]}]
        dict update leaves $parent siblings {
            dict lappend siblings [$leaf getName] $flop
        }
    }
    set order $falling
    foreach siblings [dict values $leaves] {
        lappend order {*}[concat {*}[dict values $siblings]]
    }
    if {[crosses_clocks [lindex $order end]]} {
        for {set at [expr {[llength $order] - 2}]} {$at >= 0} {incr at -1} {
            if {![crosses_clocks [lindex $order $at]]} break
        }
        set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
    }

    # The chain starts behind the port's buffer, which placement keeps.
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {[$net isDoNotTouch]} {
        set net [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
    }
    set position 0
    foreach flop $order {
        set input [$flop findITerm SI]
        set old [$input getNet]
        $input disconnect
        drop_unloaded $old
        $input connect $net
        set net [[$flop findITerm QN] getNet]
        puts $listing "$chain\t[dict get $ports $chain]\t$position\t[$flop getName]"
        incr position
    }
    set gate [[$block findInst "scan_out_gate_$chain"] findITerm A]
    set old [$gate getNet]
    $gate disconnect
    drop_unloaded $old
    $gate connect $net

    for {set index 1} {$index < [llength $order]} {incr index} {
        set clock [[lindex $order $index] findITerm CLK]
        set previous [[lindex $order [expr {$index - 1}]] findITerm CLK]
        if {[$clock getNet] eq [$previous getNet]} {
            incr shared
        }
        incr total
    }
}
close $listing
puts [format "Scan: %d of %d shift paths now share a clock leaf" $shared $total]
