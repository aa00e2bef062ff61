# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tap_tck -period 10000 [get_ports tap_tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Above 80 ps at a clock pin the flops' clock-to-output and the clock gates' enable setup climb steeply.
set_max_transition -clock_path 80 [all_clocks]

# MODE
# Scan shift: every scan flop takes its scan input and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# test_mode holds the reset synchronizer outputs released while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and register file views are typical only, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
set core [at_mean_arrival core_clk]
set core_in [get_ports {rd_req_valid rd_req_hdr* sub_req_ready cpl_in_valid cpl_in_sop cpl_in_eop cpl_in_hdr* cpl_in_data* cpl_out_credit cpl_out_pw_seq* cpl_out_pw_query_busy}]
set core_out [get_ports {rd_req_ready sub_req_valid sub_req_hdr* cpl_in_credit cpl_in_active cpl_out_valid cpl_out_sop cpl_out_eop cpl_out_hdr* cpl_out_data* cpl_out_active cpl_out_pw_query_valid cpl_out_pw_query_rid* cpl_out_pw_query_seq*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# RING_CLK PORTS
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# TAP_TCK PORTS
set tap [at_mean_arrival tap_tck]
set tap_in [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -max 4000 $tap_in
set_input_delay {*}$tap -min 0 $tap_in
set_output_delay {*}$tap -max 4000 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]

# SCAN PORTS
# A chain belongs to one clock, which only the stitch decides, so every chain port is timed against all three.
foreach clock {core_clk ring_clk tap_tck} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 4000 -add_delay [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_in*]
    set_output_delay {*}$outside -max 4000 -add_delay [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]
}

# RESETS
# core_rst_n is asynchronous and reaches only the core reset synchronizer, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
# An asynchronous reset has no clock edge to hold against.
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n is asynchronous and reaches only the ring reset synchronizer, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
# An asynchronous reset has no clock edge to hold against.
set_false_path -hold -from [get_ports ring_rst_n]

# tap_trst_n is asynchronous and clears the TAP controller, the instruction register, the BIST request and tap_tdo directly, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports tap_trst_n]
# An asynchronous reset has no clock edge to hold against.
set_false_path -hold -from [get_ports tap_trst_n]

# CROSSINGS
# The three clocks come from separate tester pins and no chain mixes them, so the functional crossings stay asynchronous in shift. Each is bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# TAP to core, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks tap_tck] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]

# Core to TAP, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks tap_tck]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]

# Ring to TAP. No logic joins the two clocks, but the scan ports are timed against both, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks tap_tck]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tap_tck]

# TAP to ring, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks tap_tck] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks ring_clk]
