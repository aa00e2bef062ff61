read_sdc $::env(FLOW_SDC_FUNC)

# Scan enable is left free in layout, so that repair gives it a buffer tree and shift paths get hold repair.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]
# Test mode is left free as well. Repair leaves the nets that case analysis holds constant as they are, but sign-off
# judges their slew: in run r21 the inverted test_mode net ran 250 um unbuffered to the reset gate, 455 ps at SS.
unset_case_analysis [get_ports test_mode]

source $::env(SETRC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# The chain inputs are free in layout too, so that the first flop of each chain gets hold repair. Their setup is
# judged in shift at 10 ns, so here they arrive with the clock.
unset_case_analysis [get_ports scan_in*]
foreach clock {core_clk ring_clk tap_tck} {
    set_input_delay {*}[at_mean_arrival $clock] -max 0 -add_delay [get_ports scan_in*]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_in*]
}
