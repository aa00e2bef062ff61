# LIBRARIES
set_thread_count $::env(THREADS)

# The slow corner's standard cells go first because the first file sets the units (ps, fF).
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Flops and clock gates stay LVT. DFFHQx4 has no scan twin, and the scan cells are swapped in after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every constant output gets its own tie cell, so the scan stitch can replace the one on each scan_out.
set_tie_cells -per_port

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
link_design $::env(DESIGN)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/results.rpt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/estimate.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.rpt
write_register_record $::env(SYNTH_REPORTS)/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
