read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# WEST PIN ON THE EAST EDGE
set bterm [$block findBTerm cpl_in_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
set height [$box dy]
set y [expr {[$die yMax] / 2}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus PLACED

# MACRO TURNED BY 90 DEGREES
set macro [dict get $by_name u_buffer/u_bank1_hi/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90

# BANK PAIR WITH BOTH PIN EDGES WEST
set macro [dict get $by_name u_buffer/u_bank2_lo/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0

# CELL IN THE KEEP-OUT
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match AND2* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 20000}] 10800
        break
    }
}

# SCAN_OUT WITHOUT SCAN_EN
# The gate's scan_en input is moved to the net of its other input.
proc inputs_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc from_scan_en {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [llength [inputs_of $driver]] != 1} {
            return 0
        }
        set net [[lindex [inputs_of $driver] 0] getNet]
    }
    expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en"}
}
set gate [driver_of [[$block findBTerm {scan_out[0]}] getNet]]
while {[llength [inputs_of $gate]] == 1} {
    set gate [driver_of [[lindex [inputs_of $gate] 0] getNet]]
}
lassign [inputs_of $gate] first second
if {[from_scan_en [$first getNet]]} {
    set enable $first
    set other $second
} else {
    set enable $second
    set other $first
}
$enable disconnect
$enable connect [$other getNet]

write_def $::env(FAULTY_DEF)
