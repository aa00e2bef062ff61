# SCAN CHAINS
# Chains are cut by place after the first global placement. A chain holds flops of one clock and one port only, at
# most SCAN_CHAIN_MAX of them, its falling-edge flops first, and never ends on the first stage of a synchronizer.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/scan.tcl

# DOMAINS
set domain [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    lassign $root port inversions
    set falling [expr {([string match SDFL* [[$inst getMaster] getName]] + $inversions) % 2}]
    dict set domain [$inst getName] $port
    if {[$inst findITerm SI] ne "NULL"} {
        lappend scan_flops [list $inst $port $falling]
    }
}

# CHAIN COUNTS
set max_length $::env(SCAN_CHAIN_MAX)
set chain_count $::env(SCAN_CHAINS)
set members [dict create]
foreach flop $scan_flops {
    dict lappend members [lindex $flop 1] $flop
}
set chains_of [dict create]
set used 0
dict for {port flops} $members {
    set least [expr {([llength $flops] + $max_length - 1) / $max_length}]
    dict set chains_of $port $least
    incr used $least
}
if {$used > $chain_count} {
    error "the scan flops need $used chains of at most $max_length, and there are $chain_count"
}
# Spare chains go one by one to the domain with the longest chains.
for {} {$used < $chain_count} {incr used} {
    set longest ""
    set worst 0.0
    dict for {port count} $chains_of {
        set length [expr {double([llength [dict get $members $port]]) / $count}]
        if {$length > $worst} {
            set worst $length
            set longest $port
        }
    }
    dict incr chains_of $longest
}

# ORDER BY PLACE
# A domain's flops are cut into vertical stripes, one a chain. Each chain climbs the west half of its stripe and
# comes down the east half, so that both ends lie near the scan pins on the south edge.
proc location {flop} {
    set inst [lindex $flop 0]
    lassign [$inst getLocation] x y
    list $x $y
}
set chains {}
dict for {port flops} $members {
    set count [dict get $chains_of $port]
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
    }}} $flops]
    set total [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set stripe [lrange $sorted $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 1 [lmap flop [lrange $stripe 0 [expr {$middle - 1}]] {
            list $flop [lindex [location $flop] 1]
        }]]
        set down [lsort -integer -decreasing -index 1 [lmap flop [lrange $stripe $middle end] {
            list $flop [lindex [location $flop] 1]
        }]]
        set order [lmap pair [concat $up $down] {lindex $pair 0}]
        set falling [lmap flop $order {expr {[lindex $flop 2] ? $flop : [continue]}}]
        set rising [lmap flop $order {expr {[lindex $flop 2] ? [continue] : $flop}}]
        set order [concat $falling $rising]
        if {[crosses_clocks [lindex $order end 0]]} {
            for {set at [expr {[llength $order] - 2}]} {$at >= 0} {incr at -1} {
                if {![crosses_clocks [lindex $order $at 0]]} break
            }
            if {$at < 0} {
                error "a chain of $port holds only synchronizer first stages"
            }
            set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
        }
        lappend chains [list $port [lmap flop $order {lindex $flop 0}]]
    }
}

# Chains are numbered by the place of their first flop from west to east, as the scan pins lie on the south edge.
set chains [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 1 0] getLocation] 0] - [lindex [[lindex $b 1 0] getLocation] 0]}
}}} $chains]

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $::env(SCAN_AND_CELL)]
set listing [open $::env(FLOW_RESULTS)/scan_chains.tsv w]
puts $listing "chain\tclock\tposition\tflop"
set index 0
foreach chain $chains {
    lassign $chain port flops
    if {[llength $flops] > $max_length} {
        error "chain $index has [llength $flops] flops"
    }
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
            $output connect $net
        }
        puts $listing "$index\t$port\t$position\t[$flop getName]"
        incr position
    }

    # scan_out is held low outside shift. The tie cell that synthesis gave it goes.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tie [driver_of $out_net]
    if {$tie ne ""} {
        set tie_inst [$tie getInst]
        $tie disconnect
        odb::dbInst_destroy $tie_inst
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
    puts [format "Scan: chain %2d on %-8s %4d flops" $index $port [llength $flops]]
    incr index
}
close $listing
