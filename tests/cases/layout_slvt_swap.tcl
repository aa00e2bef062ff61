read_db $::env(LAYOUT_ODB)
set db [ord::get_db]

# SLVT TWINS FOR 30% OF THE CELLS
# Three cells in every ten, LVT or RVT, that have an SLVT twin take it, in database order.
set swapped 0
set seen 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $name -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set twin [$db findMaster ${base}_SL]
    if {$twin eq "NULL"} continue
    if {[incr seen] % 10 < 3} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "$swapped cells swapped for their SLVT twins"

write_db $::env(FAULTY_ODB)
