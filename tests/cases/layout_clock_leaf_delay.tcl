read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# CORE_CLK LEAF BEHIND FOUR DELAY CELLS
# The first write-queue flop of the buffer is taken, so that the leaf is on core_clk.
set flop ""
foreach inst [$block getInsts] {
    if {[string match u_buffer/* [string map {\\ {}} [$inst getName]]] && [$inst findITerm SI] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "no scan flop under u_buffer"
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_L]
lassign [$flop getLocation] x y
for {set index 0} {$index < 4} {incr index} {
    set cell [odb::dbInst_create $block $delay_cell clock_leaf_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_leaf_delay_net_$index]
    [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "[$flop getName] delayed by four HB4xp67 cells"

write_db $::env(FAULTY_ODB)
