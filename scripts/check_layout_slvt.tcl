foreach name {LAYOUT_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "miss input $name is not set or missing"
        exit 1
    }
}
read_db $::env(LAYOUT_ODB)

# SLVT SHARE
# Cells are the standard cells of the netlist. Fillers, decaps and taps are physical only, and macros are not cells.
set limit 28.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {!$cells} {
    puts "miss slvt_share_pct none <=$limit (no standard cells in $::env(LAYOUT_ODB))"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "ok" : "miss"}]
puts [format "%s slvt_share_pct %.1f <=%.1f (%d SLVT of %d standard cells, without fillers, decaps, taps and macros)" \
    $verdict $share $limit $slvt $cells]
if {$verdict eq "miss"} {
    exit 1
}
