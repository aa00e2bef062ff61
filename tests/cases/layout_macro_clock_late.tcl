read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/tests/cases/clock_pin_delay.tcl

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
delay_clock_pin $macro clk macro_clock_delay
puts "[$macro getName] clock delayed by four HB4xp67 cells"

write_db $::env(FAULTY_ODB)
