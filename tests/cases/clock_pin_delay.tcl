# Puts four HB4xp67 cells, placed at the instance, in front of one of its clock pins.
proc delay_clock_pin {inst pin prefix} {
    set block [ord::get_db_block]
    set clock_pin [$inst findITerm $pin]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < 4} {incr index} {
        set cell [odb::dbInst_create $block $delay_cell ${prefix}_$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$cell findITerm Y] connect $net
    }
    $clock_pin connect $net
}
