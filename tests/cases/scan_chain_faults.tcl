lassign $argv netlist_path chain_path faulty_path

# FAULTS
# Chain 17 is cut at position 400, where the shift input is tied low. Chain 3 has positions 20 and 21 swapped by
# their shift inputs, so flop 20 feeds itself and flop 21 takes the bit of flop 19.
set cut [list 17 400]
set swapped [list 3 20 21]

# FLOPS BY POSITION
set file [open $chain_path]
gets $file
set flop_at [dict create]
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain clock position flop
    dict set flop_at $chain $position [string map {\\ {}} $flop]
}
close $file

proc flop {chain position} {
    if {![dict exists $::flop_at $chain $position]} {
        error "chain $chain has no flop at position $position"
    }
    dict get $::flop_at $chain $position
}
set cut_flop [flop {*}$cut]
set first_flop [flop [lindex $swapped 0] [lindex $swapped 1]]
set second_flop [flop [lindex $swapped 0] [lindex $swapped 2]]

# SHIFT INPUT LINES
set file [open $netlist_path]
set lines [split [read $file] \n]
close $file

set si_line [dict create]
set current ""
set index 0
foreach line $lines {
    if {[regexp {^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+\\?(\S+)\s+\(} $line -> name]} {
        set current $name
    }
    if {$current ne "" && [regexp {\.SI\(} $line]} {
        dict set si_line $current $index
        set current ""
    }
    incr index
}
foreach name [list $cut_flop $first_flop $second_flop] {
    if {![dict exists $si_line $name]} {
        error "no shift input found for $name"
    }
}

proc si_net {line} {
    regexp {\.SI\(([^()]*)\)} $line -> net
    return $net
}
proc set_si {index net} {
    set line [lindex $::lines $index]
    regsub {\.SI\([^()]*\)} $line ".SI($net)" line
    lset ::lines $index $line
}

# FAULTED COPY
set_si [dict get $si_line $cut_flop] "1'b0"
set first_index [dict get $si_line $first_flop]
set second_index [dict get $si_line $second_flop]
set first_net [si_net [lindex $lines $first_index]]
set second_net [si_net [lindex $lines $second_index]]
set_si $first_index $second_net
set_si $second_index $first_net

set file [open $faulty_path w]
puts -nonewline $file [join $lines \n]
close $file
puts "cut chain [lindex $cut 0] at $cut_flop"
puts "swapped $first_flop and $second_flop on chain [lindex $swapped 0]"
