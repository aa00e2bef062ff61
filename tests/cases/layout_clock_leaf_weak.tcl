read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK-PATH LIMIT IN A COPY OF THE CONSTRAINTS
# The limit is above the worst clock pin of the routed layout at the slow corner (69 ps), so that only the fault below
# goes over it.
set source [open $::env(LAYOUT_SDC)]
set text [read $source]
close $source
set copy [open $::env(FAULTY_SDC) w]
puts $copy $text
puts $copy "set_max_transition -clock_path 100 \[all_clocks\]"
close $copy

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
