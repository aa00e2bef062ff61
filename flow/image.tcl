read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(RVT_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The picture leaves the supply straps out, which would cover the cells and the signal wires.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
