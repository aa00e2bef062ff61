# Writes a copy of a macro's Liberty without its power: the internal_power groups go and the leakage becomes 0.
# Sign-off then adds the specified access power of each macro in place of the kit's figures.
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set kept ""
set removed 0
set at 0
while {[regexp -indices -start $at {internal_power\s*\(\s*\)\s*\{} $text match]} {
    lassign $match begin open
    append kept [string range $text $at [expr {$begin - 1}]]
    set depth 1
    for {set index [expr {$open + 1}]} {$depth > 0} {incr index} {
        if {$index >= [string length $text]} {
            error "$source: an internal_power group does not close"
        }
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
    }
    set at $index
    incr removed
}
append kept [string range $text $at end]
regsub -all {cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $kept {cell_leakage_power : 0 ;} kept
if {!$removed} {
    error "$source: no internal_power group found"
}

set file [open $target w]
puts -nonewline $file $kept
close $file
puts "[file tail $source]: $removed internal_power groups removed"
