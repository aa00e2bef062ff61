# POST-ROUTE REPAIR
# Setup and hold are repaired on extracted parasitics, with routing again after each round; a round that loses is undone.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -hold_args [list {*}$::env(HOLD_REPAIR_ARGS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)]
detailed_route -check_only -output_drc $::env(FLOW_REPORTS)/5_route.drc.rpt
