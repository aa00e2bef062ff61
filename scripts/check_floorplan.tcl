read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set placed [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$::env(FLOW_RESULTS)/3_place.def"}]
read_def $placed

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    incr ::misses
    puts "miss  $text"
}

proc pass {text} {
    puts "ok    $text"
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc plain {object} {
    string map {\\ {}} [$object getName]
}

proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    join $shown ", "
}

proc level {layer_name} {
    [$::tech findLayer $layer_name] getRoutingLevel
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
# About 1.2:1 and wider than tall
if {$aspect >= 1.1 && $aspect <= 1.3} {
    pass [format "outline %.2f x %.2f um, aspect %.2f" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect]
} else {
    miss [format "outline aspect %.2f, outside 1.1 to 1.3" $aspect]
}

# UTILIZATION
# The starting figure counts the synthesized cells, with each flop at its scan twin's size, and the macros over the
# core. Cells that placement repair adds later are left out, so it is read from the netlist and this database together.
set target_utilization 54.0
set utilization_tolerance 1.5
if {$::env(CORE_UTILIZATION) != $target_utilization} {
    miss "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target is $target_utilization"
}
set placed_master {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL CORE_WELLTAP}} {
        set placed_area [expr {$placed_area + $area}]
    }
    dict set placed_master [plain $inst] $master
}
set netlist [open $::env(SYNTH_NETLIST)]
set start_area 0.0
set netlist_cells 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(} $line -> master_name inst_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$master isBlock]} continue
    if {[dict exists $placed_master $inst_name]} {
        set master [dict get $placed_master $inst_name]
    }
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr netlist_cells
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * ($start_area + $macro_area) / $core_area}]
set now [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
if {$netlist_cells == 0} {
    miss "no cells read from $::env(SYNTH_NETLIST)"
} elseif {abs($start - $target_utilization) <= $utilization_tolerance} {
    pass [format "starting utilization %.1f%% (%d cells, %.0f um2 with macros, core %.0f um2), %.1f%% as placed" \
        $start $netlist_cells [expr {$start_area + $macro_area}] $core_area $now]
} else {
    miss [format "starting utilization %.1f%%, outside %.1f +/- %.1f%%" $start $target_utilization $utilization_tolerance]
}

# KEEP-OUT
set keepout 35.0
if {$::env(KEEPOUT_SIZE) != $keepout} {
    miss "KEEPOUT_SIZE is $::env(KEEPOUT_SIZE), the monitor needs $keepout um"
}
set box_left [expr {$die_right - $keepout}]
set box_top [expr {$die_bottom + $keepout}]
proc in_keepout {box} {
    expr {[um [$box xMax]] > $::box_left && [um [$box yMin]] < $::box_top}
}
proc covers_keepout {box} {
    expr {[um [$box xMin]] <= $::box_left + 1e-3 && [um [$box yMin]] <= $::die_bottom + 1e-3 &&
          [um [$box xMax]] >= $::die_right - 1e-3 && [um [$box yMax]] >= $::box_top - 1e-3}
}

set intruders {}
foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} {
        lappend intruders [plain $inst]
    }
}
if {[llength $intruders]} {
    miss "[llength $intruders] instances in the keep-out: [some $intruders]"
} else {
    pass "keep-out $keepout x $keepout um at the south-east corner holds no instance"
}

set blocked 0
foreach blockage [$block getBlockages] {
    if {[covers_keepout [$blockage getBBox]]} {
        set blocked 1
    }
}
if {!$blocked} {
    miss "no placement blockage covers the keep-out"
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers_keepout $box]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers [$layer getName]
    }
}
if {[llength $open_layers]} {
    miss "the keep-out has no routing blockage on [join $open_layers {, }]"
} elseif {$blocked} {
    pass "the keep-out is blocked for placement and on every routing layer"
}

# PINS
# Sides follow the interfaces. Patterns are tried in order.
set pin_sides {
    cpl_in_* west
    cpl_out_* east
    rd_req_* north
    sub_req_* north
    ring_* south
    tap_* south
    scan_* south
    test_mode south
    core_clk south
    core_rst_n south
}
set top_signal_layer M7
set wrong_side {}
set on_keepout {}
set high_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        lappend boxes {*}[$bpin getBoxes]
    }
    if {$expected eq "" || ![llength $boxes]} {
        lappend wrong_side "$name (no side or not placed)"
        continue
    }
    incr pin_count
    foreach box $boxes {
        set side inside
        if {[um [$box xMin]] <= $die_left + 1e-3} { set side west }
        if {[um [$box xMax]] >= $die_right - 1e-3} { set side east }
        if {[um [$box yMax]] >= $die_top - 1e-3} { set side north }
        if {[um [$box yMin]] <= $die_bottom + 1e-3} { set side south }
        if {$side ne $expected} {
            lappend wrong_side "$name on $side"
        }
        if {[in_keepout $box]} {
            lappend on_keepout $name
        }
        if {[[$box getTechLayer] getRoutingLevel] > [level $top_signal_layer]} {
            lappend high_pins $name
        }
    }
}
if {[llength $wrong_side]} {
    miss "[llength $wrong_side] pins off their edge: [some $wrong_side]"
} else {
    pass "$pin_count signal pins on their interface's edge"
}
if {[llength $on_keepout]} {
    miss "[llength $on_keepout] pins on the keep-out's stretch: [some $on_keepout]"
}
if {[llength $high_pins]} {
    miss "[llength $high_pins] pins above $top_signal_layer: [some $high_pins]"
}

# MACROS
set macro_counts {fakeram7_256x256 8 fakeram7_128x64 2 fakeregfile_128x64 2}
set found {}
set bad_orient {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict incr found [$master getName]
    if {[$inst getOrient] ni {R0 MY MX R180} || ![$inst isPlaced]} {
        lappend bad_orient "[plain $inst] [$inst getOrient] [$inst getPlacementStatus]"
    }
    if {[regexp {bank(\d+)_(lo|hi)} [plain $inst] -> bank half]} {
        dict set banks $bank $half $inst
    }
}
foreach {name count} $macro_counts {
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$have != $count} {
        miss "$have instances of $name, expected $count"
    }
}
if {[llength $bad_orient]} {
    miss "macros not placed in R0, MY, MX or R180: [some $bad_orient]"
} else {
    pass "[tcl::mathop::+ {*}[dict values $found]] macros placed in R0, MY, MX or R180"
}

# The pin edge of a macro is the side of its outline nearest to the centre of its signal pins.
proc pin_edge {inst} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set outline [$inst getBBox]
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set gaps [list [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east \
        [expr {$y - [$outline yMin]}] south [expr {[$outline yMax] - $y}] north]
    lindex [lsort -real -stride 2 -index 0 $gaps] 1
}

set bad_pairs {}
set channels {}
dict for {bank halves} $banks {
    if {![dict exists $halves lo] || ![dict exists $halves hi]} {
        lappend bad_pairs "bank $bank has one macro"
        continue
    }
    set sides {}
    foreach half {lo hi} {
        set inst [dict get $halves $half]
        dict set sides [pin_edge $inst] $inst
    }
    if {![dict exists $sides east] || ![dict exists $sides west]} {
        lappend bad_pairs "bank $bank pins face [join [dict keys $sides] { and }]"
        continue
    }
    set left [[dict get $sides east] getBBox]
    set right [[dict get $sides west] getBBox]
    if {[$left xMax] > [$right xMin] || [$left yMax] <= [$right yMin] || [$right yMax] <= [$left yMin]} {
        lappend bad_pairs "bank $bank pin edges turn away from each other"
        continue
    }
    lappend channels [format "%d: %.2f" $bank [um [expr {[$right xMin] - [$left xMax]}]]]
}
if {[dict size $banks] != 4} {
    miss "[dict size $banks] buffer banks found by name, expected 4"
}
if {[llength $bad_pairs]} {
    miss "buffer banks not facing: [some $bad_pairs]"
} elseif {[dict size $banks]} {
    pass "each bank's pair faces its channel (um, bank: [join $channels {, }])"
}

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7. M8 and M9 carry the grid alone.
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
    if {![regexp {^(M\d)-(M\d)$} $::env($setting) -> bottom_layer top_layer]} {
        miss "$setting '$::env($setting)' is not a layer range"
    } elseif {[level $top_layer] > [level $top_signal_layer] || [level $bottom_layer] < [level M1]} {
        miss "$setting $::env($setting) leaves M1 to $top_signal_layer"
    } else {
        pass "$setting $::env($setting)"
    }
}
set supply_layers {}
set foreign {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } elseif {$layer eq "NULL"} {
                set layer [[$box getBlockVia] getTopLayer]
            }
            set above [expr {[$layer getRoutingLevel] > [level $top_signal_layer]}]
            if {$above && $supply} {
                dict set supply_layers [$layer getName] 1
            } elseif {$above} {
                dict set foreign [$net getName] 1
            }
            if {$supply && [in_keepout $box]} {
                dict set foreign "[$net getName] in the keep-out" 1
            }
        }
    }
}
if {[dict size $foreign]} {
    miss "special wiring off its layers or in the keep-out: [some [dict keys $foreign]]"
}
foreach layer_name {M8 M9} {
    if {![dict exists $supply_layers $layer_name]} {
        miss "no supply straps on $layer_name"
    }
}
if {![dict size $foreign] && [dict size $supply_layers] == 2} {
    pass "M8 and M9 carry supply straps alone, and none crosses the keep-out"
}

# SCAN CHAINS
# A flop is any master with a clock pin and a data output. Scan flops have SI and SE.
proc has_mterm {master name} {
    expr {[$master findMTerm $name] ne "NULL"}
}
proc is_flop {master} {
    expr {[has_mterm $master CLK] && ([has_mterm $master Q] || [has_mterm $master QN]) && ![has_mterm $master GCLK]}
}
proc is_scan {master} {
    expr {[has_mterm $master SI] && [has_mterm $master SE]}
}
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![is_flop $master]}
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads of a net, seen through buffers and inverters.
proc loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
            lappend found {*}[loads [[output_of $inst] getNet]]
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

# Driver of a net, seen back through buffers and inverters: an instance's output or an input port.
proc source_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_repeater [$inst getMaster]]} {
                return [source_of [[input_of $inst] getNet]]
            }
            return $iterm
        }
    }
    return NULL
}

proc port_name {object} {
    if {[catch {$object getInst}]} {
        return [$object getName]
    }
    return ""
}

# Clock port of a flop, back through the tree and clock gates.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [source_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        if {[port_name $driver] ne ""} {
            return [port_name $driver]
        }
        set gate [$driver getInst]
        if {![has_mterm [$gate getMaster] GCLK]} {
            return none
        }
        set net [[$gate findITerm CLK] getNet]
    }
}

set scan_en [$block findBTerm scan_en]
set domain {}
set flops {}
set off_chain_bad {}
set enable_bad {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[has_mterm $master GCLK] && [has_mterm $master SE]} {
        if {[port_name [source_of [[$inst findITerm SE] getNet]]] ne "scan_en"} {
            lappend enable_bad [plain $inst]
        }
    }
    if {![is_flop $master]} continue
    dict set domain $inst [clock_of $inst]
    if {[is_scan $master]} {
        lappend flops $inst
        if {[port_name [source_of [[$inst findITerm SE] getNet]]] ne "scan_en"} {
            lappend enable_bad [plain $inst]
        }
    } elseif {![has_mterm $master RESETN] && ![has_mterm $master SETN]} {
        lappend off_chain_bad [plain $inst]
    }
}
if {[llength $off_chain_bad]} {
    miss "[llength $off_chain_bad] flops without an asynchronous reset are not scan flops: [some $off_chain_bad]"
}
if {[llength $enable_bad]} {
    miss "[llength $enable_bad] scan flops or clock gates have a test enable that scan_en does not drive: [some $enable_bad]"
}

# A synchronizer's first stage has a register of another clock in its data cone and feeds a single register of its
# own clock, itself or through one gate (the synchronous reset).
proc data_sources {inst depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set driver [source_of [$iterm getNet]]
        if {$driver eq "NULL" || [port_name $driver] ne ""} continue
        set source [$driver getInst]
        if {[is_flop [$source getMaster]]} {
            lappend found $source
        } elseif {$depth > 0} {
            lappend found {*}[data_sources $source [expr {$depth - 1}]]
        }
    }
    return $found
}
proc functional_loads {inst} {
    set found {}
    foreach load [loads [[output_of $inst] getNet]] {
        if {[port_name $load] ne "" || [[$load getMTerm] getName] eq "SI"} continue
        set next [$load getInst]
        if {![is_flop [$next getMaster]] && ![has_mterm [$next getMaster] GCLK]} {
            foreach second [loads [[output_of $next] getNet]] {
                if {[port_name $second] eq ""} {
                    lappend found [$second getInst]
                }
            }
        } else {
            lappend found $next
        }
    }
    lsort -unique $found
}
proc first_stage {inst} {
    set clock [dict get $::domain $inst]
    set foreign 0
    foreach source [data_sources $inst 2] {
        if {[dict get $::domain $source] ne $clock} {
            set foreign 1
        }
    }
    if {!$foreign} {
        return 0
    }
    set next [functional_loads $inst]
    expr {[llength $next] == 1 && [is_flop [[lindex $next 0] getMaster]] && [dict get $::domain [lindex $next 0]] eq $clock}
}

set chain_max 1000
if {$::env(SCAN_CHAIN_MAX) > $chain_max} {
    miss "SCAN_CHAIN_MAX is $::env(SCAN_CHAIN_MAX), above $chain_max"
}
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set scan_outs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_out*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $scan_ins] != $::env(SCAN_CHAINS) || [llength $scan_outs] != $::env(SCAN_CHAINS)} {
    miss "[llength $scan_ins] scan_in and [llength $scan_outs] scan_out ports for SCAN_CHAINS = $::env(SCAN_CHAINS)"
}

set on_chain {}
set chain_faults {}
set lengths {}
set ends {}
set first_stages 0
foreach flop $flops {
    if {[first_stage $flop]} {
        incr first_stages
    }
}
foreach port $scan_ins {
    set net [[$block findBTerm $port] getNet]
    set chain {}
    set fault ""
    while 1 {
        set next {}
        set tail_loads {}
        foreach load [loads $net] {
            if {[port_name $load] eq "" && [[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            } else {
                lappend tail_loads $load
            }
        }
        if {[llength $next] > 1} {
            set fault "branches after [llength $chain] flops"
            break
        }
        if {![llength $next]} break
        set flop [lindex $next 0]
        if {[dict exists $on_chain $flop]} {
            set fault "meets [plain $flop] a second time"
            break
        }
        dict set on_chain $flop 1
        lappend chain $flop
        set net [[output_of $flop] getNet]
    }
    if {$fault eq "" && ![llength $chain]} {
        set fault "has no flop"
    }
    if {$fault ne ""} {
        lappend chain_faults "$port $fault"
        continue
    }
    lappend lengths [llength $chain]
    set tail [lindex $chain end]

    set clocks [lsort -unique [lmap flop $chain {dict get $domain $flop}]]
    if {[llength $clocks] > 1} {
        lappend chain_faults "$port mixes [join $clocks {, }]"
    }
    if {[llength $chain] > $chain_max} {
        lappend chain_faults "$port holds [llength $chain] flops"
    }
    if {[first_stage $tail]} {
        lappend chain_faults "$port ends on the synchronizer stage [plain $tail]"
    }

    # scan_out must come from a gate that scan_en closes
    set gated ""
    foreach load $tail_loads {
        if {[string match scan_out* [port_name $load]]} {
            set gated "$port reaches [port_name $load] ungated"
            continue
        }
        if {[port_name $load] ne ""} continue
        set gate [$load getInst]
        set outs [lmap end_load [loads [[output_of $gate] getNet]] {port_name $end_load}]
        set outs [lsearch -all -inline -glob $outs scan_out*]
        if {![llength $outs]} continue
        set enabled 0
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [port_name [source_of [$iterm getNet]]] eq "scan_en"} {
                set enabled 1
            }
        }
        if {!$enabled || ![string match AND* [[$gate getMaster] getName]]} {
            set gated "$port reaches [lindex $outs 0] through [[$gate getMaster] getName] without scan_en"
        } else {
            set gated ok
            lappend ends [lindex $outs 0]
        }
    }
    if {$gated eq ""} {
        lappend chain_faults "$port reaches no scan_out"
    } elseif {$gated ne "ok"} {
        lappend chain_faults $gated
    }
}
set stray [expr {[llength $flops] - [dict size $on_chain]}]
if {$stray > 0} {
    lappend chain_faults "$stray scan flops on no chain"
}
if {[llength [lsort -unique $ends]] != [llength $ends]} {
    lappend chain_faults "two chains end at one scan_out"
}
if {$first_stages == 0} {
    lappend chain_faults "no synchronizer first stage found, so the chain ends could not be judged"
}
if {[llength $chain_faults]} {
    miss "scan chains: [some $chain_faults]"
} else {
    pass [format "%d chains of %d to %d flops hold all %d scan flops, one clock each, gated by scan_en, none ending on one of %d synchronizer first stages" \
        [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength $flops] $first_stages]
}

puts "floorplan check of $placed: $misses misses"
if {$misses} {
    exit 1
}
