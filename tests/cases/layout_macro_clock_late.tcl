read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PIN BEHIND FOUR DELAY CELLS
# The clock pin of the first SRAM found loses its lead over the registers.
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    error "no SRAM with a clk pin"
}
set clock_pin [$macro findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_L]
lassign [$macro getLocation] x y
for {set index 0} {$index < 4} {incr index} {
    set cell [odb::dbInst_create $block $delay_cell macro_clock_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block macro_clock_delay_net_$index]
    [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "[$macro getName] clock delayed by four HB4xp67 cells"

write_db $::env(FAULTY_ODB)
