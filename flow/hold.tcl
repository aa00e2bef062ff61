# Hold repair pads with the delay cells alone. Left to choose, it takes plain buffers, which give about half the delay
# of an HB4 cell each, so the count of hold cells doubles.
proc repair_hold {} {
    unset_dont_use $::env(HOLD_CELLS)
    set_dont_use $::env(HOLD_BARRED_CELLS)
    repair_timing -hold {*}$::env(HOLD_REPAIR_ARGS) -hold_margin $::env(HOLD_MARGIN) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    unset_dont_use $::env(HOLD_BARRED_CELLS)
    set_dont_use $::env(DONT_USE_CELLS)
}
