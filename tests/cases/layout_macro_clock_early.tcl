read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# MACRO CLOCK PIN ON THE CLOCK PORT'S NET
# The clock pin of the first SRAM found leaves its tree buffer and hangs on the net of the core_clk port, so it leads
# the registers by about their whole insertion delay.
set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
    error "no core_clk port"
}
set root [$port getNet]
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
$clock_pin disconnect
$clock_pin connect $root
puts "[$macro getName] clock moved to net [$root getName]"

write_db $::env(FAULTY_ODB)
