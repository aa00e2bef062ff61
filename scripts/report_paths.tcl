# WORST PATHS
# Reads the sign-off run's layout, parasitics and libraries for one mode and corner, and writes the worst setup and
# hold paths, and the worst path through the tag pool's free map, as JSON.
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /

set ::SIGNOFF_MODE $::env(PATHS_MODE)
set ::env(SIGNOFF_MODE) $::env(PATHS_MODE)
set ::SIGNOFF_CORNER $::env(PATHS_CORNER)
set ::env(SIGNOFF_CORNER) $::env(PATHS_CORNER)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set count $::env(PATHS_COUNT)
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format json \
  > $::env(PATHS_OUT)/setup.json
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format json \
  > $::env(PATHS_OUT)/hold.json

set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -format json > $::env(PATHS_OUT)/setup_internal.json

# The one-cycle allocate-and-mark loop starts and ends in the free map.
set free_map [get_cells -quiet {u_tag_pool/free_map*}]
if {[llength $free_map] == 0} {
  error "no free map registers in the tag pool"
}
report_checks -path_delay max -from $free_map -to $free_map -format json > $::env(PATHS_OUT)/tag_loop.json
puts "paths written: [llength $free_map] free map registers"
