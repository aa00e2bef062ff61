read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/tests/cases/clock_pin_delay.tcl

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
delay_clock_pin $flop CLK clock_leaf_delay
puts "[$flop getName] delayed by four HB4xp67 cells"

write_db $::env(FAULTY_ODB)
