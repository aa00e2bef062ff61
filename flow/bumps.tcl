# BUMP ARRAY
# The array is laid from the bump over the monitor, at the centre of the keep-out, in steps of BUMP_PITCH.
# Supplies alternate in both directions, VDD where the column and row counted from the south-west add up to an even
# number. The monitor's bump feeds the monitor alone.
set bump_pitch $::env(BUMP_PITCH)
set monitor_x [expr {$die_width - $keepout / 2.0}]
set monitor_y [expr {$keepout / 2.0}]
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
set bump_columns {}
for {set x $monitor_x} {$x - $half_pad >= 0} {set x [expr {$x - $bump_pitch}]} {
    set bump_columns [linsert $bump_columns 0 $x]
}
set bump_rows {}
for {set y $monitor_y} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    lappend bump_rows $y
}
set bumps {}
for {set column 0} {$column < [llength $bump_columns]} {incr column} {
    set x [lindex $bump_columns $column]
    for {set row 0} {$row < [llength $bump_rows]} {incr row} {
        set y [lindex $bump_rows $row]
        if {abs($x - $monitor_x) < 1e-6 && abs($y - $monitor_y) < 1e-6} continue
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $x $y $net]
    }
}
