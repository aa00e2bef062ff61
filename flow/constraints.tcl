read_sdc $::env(SDC_FUNC)

# Scan enable is left free in layout, so that repair gives it a buffer tree and shift paths get hold repair.
# Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

source $::env(SETRC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
