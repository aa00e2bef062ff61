# CORNERS
# Both corners of the layout stages, so that the port budgets take the reference register that the layout was timed
# against.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(VIEW_DB)

# PARASITICS
# The mean clock arrival at the port registers depends on the extracted wires. Without them the script reads back a
# written SDC, which must then need no wires and no other file.
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
}

# CONSTRAINTS
read_sdc $::env(VIEW_SDC)
write_sdc -digits 4 $::env(VIEW_OUT)
