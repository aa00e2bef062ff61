# PINS BY EDGE
# Ports go to their interface's edge in bus and bit order, alternating between the edge's two layers, at a pitch of
# whole tracks on each layer. A group is centred in its stretch of the edge and must fit in it.
set tech [$db getTech]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}

proc port_order {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
}

proc ports_like {patterns} {
    set found {}
    foreach port $::ports {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                lappend found $port
                break
            }
        }
    }
    lsort -command port_order $found
}

set west [ports_like $::env(PINS_WEST)]
set east [ports_like $::env(PINS_EAST)]
set north [ports_like $::env(PINS_NORTH)]
set middle [ports_like $::env(PINS_SOUTH_MIDDLE)]

# The scan ports of the western half of the chains sit in the west band, those of the eastern half between the south
# macro row and the keep-out, since chains are numbered from west to east.
set south_west {}
set south_east {}
foreach port [lsort -command port_order $ports] {
    if {$port in [concat $west $east $north $middle]} continue
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain] && $chain >= $::env(SCAN_CHAINS) / 2} {
        lappend south_east $port
    } else {
        lappend south_west $port
    }
}

set gap $::env(PIN_CORNER_GAP)
set west_band_end [expr {$core_left + $::env(WEST_BAND)}]
set bank_backs [expr {$bank_x + 2 * $bank_width + $channel}]
set groups [list \
    left $west [list $gap [expr {$die_height - $gap}]] $::env(PIN_LAYERS_HORIZONTAL) $::env(PIN_TRACKS_WEST) \
    right $east [list [expr {$keepout + $gap}] [expr {$die_height - $gap}]] $::env(PIN_LAYERS_HORIZONTAL) $::env(PIN_TRACKS_EAST) \
    top $north [list $gap $west_band_end] $::env(PIN_LAYERS_VERTICAL) $::env(PIN_TRACKS_NORTH) \
    bottom $south_west [list $gap $west_band_end] $::env(PIN_LAYERS_VERTICAL) $::env(PIN_TRACKS_SOUTH) \
    bottom $middle [list [expr {$bank_backs - 5}] [expr {$bank_backs + 5}]] $::env(PIN_LAYERS_VERTICAL) $::env(PIN_TRACKS_SOUTH) \
    bottom $south_east [list $row_end [expr {$die_width - $keepout - $gap}]] $::env(PIN_LAYERS_VERTICAL) \
        $::env(PIN_TRACKS_SOUTH)]

proc track_grid {layer direction} {
    foreach grid [$::block getTrackGrids] {
        if {[[$grid getTechLayer] getName] eq $layer} {
            set origins [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
            return [list [lindex $origins 0] [expr {[lindex $origins 1] - [lindex $origins 0]}]]
        }
    }
    error "no $direction tracks on $layer"
}

set placed 0
foreach {edge names span layers tracks} $groups {
    if {![llength $names]} continue
    lassign $span begin end
    set along [expr {$edge in {left right} ? "y" : "x"}]
    # Pins alternate between the layers, so each layer holds every other pin.
    set widths {}
    foreach layer $layers count $tracks {
        lassign [track_grid $layer $along] origin step
        lappend widths [expr {$count * $step}]
    }
    set pitch [expr {[tcl::mathfunc::max {*}$widths] / 2.0 / $dbu}]
    set length [expr {[llength $names] * $pitch}]
    puts [format "Pins: %-6s %3d pins on %s, pitch %.3f um a pin, %.1f of %.1f um" \
        $edge [llength $names] $layers $pitch $length [expr {$end - $begin}]]
    if {$length > $end - $begin} {
        error "the $edge pins [lindex $names 0] .. [lindex $names end] need $length um and have [expr {$end - $begin}]"
    }
    set start [expr {($begin + $end - $length) / 2 + $pitch / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        lassign [track_grid $layer $along] origin step
        set position [expr {round(($start + $index * $pitch) * $dbu)}]
        set position [expr {$origin + round(double($position - $origin) / $step) * $step}]
        set position [expr {double($position) / $dbu}]
        switch $edge {
            left { set location [list 0 $position] }
            right { set location [list $die_width $position] }
            bottom { set location [list $position 0] }
            top { set location [list $position $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
        incr placed
    }
}
if {$placed != [llength $ports]} {
    error "placed $placed of [llength $ports] pins"
}
