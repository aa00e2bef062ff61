read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# CORE_CLK LEAF BUFFER AT THE SMALLEST DRIVE
# The leaf buffer with the most flop clock pins is weakened.
set leaf ""
set most 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks [llength [[$output getNet] getITerms]]
    if {$sinks > $most} {
        set most $sinks
        set leaf $inst
    }
}
if {$leaf eq ""} {
    error "no clock leaf buffer found"
}
$leaf swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
puts "[$leaf getName] now BUFx2 with [expr {$most - 1}] loads"

write_db $::env(FAULTY_ODB)
