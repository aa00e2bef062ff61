read_db $::env(LAYOUT_START_DB)
set block [ord::get_db_block]

# CORE TEN PERCENT LOWER
# The rows in the top tenth of the core are removed, and the core becomes the outline of the rows that are left.
set core [$block getCoreArea]
set top [expr {[$core yMax] - [$core dy] / 10}]
set removed 0
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] >= $top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
puts "$removed rows removed above y [expr {double($top) / [$block getDbUnitsPerMicron]}] um"

write_db $::env(FAULTY_DB)
