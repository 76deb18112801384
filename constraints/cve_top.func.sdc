# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64}]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORTS
source /opt/signoff/sdc.tcl
set_load 5 [get_ports {src_tready cmp_tready res_valid res_data[*]}]
set_load 10 [get_ports {ring_out_*}]
set_load 5 [get_ports {scan_out[*]}]

# The top's timing views are written without outside drivers, which
# write_timing_model would otherwise count into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {src_tvalid src_tdata[*] src_tlast src_tuser[*] cmp_tvalid cmp_tdata[*] cmp_tkeep[*] cmp_tlast res_ready ring_in_*}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in[*]}]
}
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SOURCE PAGES
set_input_delay {*}$core -max 470 [get_ports {src_tvalid src_tdata[*] src_tlast src_tuser[*]}]
set_input_delay {*}$core -min 0 [get_ports {src_tvalid src_tdata[*] src_tlast src_tuser[*]}]
set_output_delay {*}$core -max 470 [get_ports src_tready]
set_output_delay {*}$core -min 0 [get_ports src_tready]

# COMPRESSED PAGES
set_input_delay {*}$core -max 470 [get_ports {cmp_tvalid cmp_tdata[*] cmp_tkeep[*] cmp_tlast}]
set_input_delay {*}$core -min 0 [get_ports {cmp_tvalid cmp_tdata[*] cmp_tkeep[*] cmp_tlast}]
set_output_delay {*}$core -max 470 [get_ports cmp_tready]
set_output_delay {*}$core -min 0 [get_ports cmp_tready]

# RESULTS
set_input_delay {*}$core -max 590 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 590 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# REGISTER RING
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]

# SCAN
# The chain ports are quiet in functional mode and keep a budget only so that
# no port is left without one. Inputs leave half the period outside, as
# sign-off asks of every input without a budget of its own. A top chain's
# last flop can sit a third of the die's width from its pin, so the core
# chains' outputs leave three quarters of the period inside. Chain 3 holds the ring_clk registers,
# so its ports count from ring_clk.
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core -max 588 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 294 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# RESETS
# rst_n and ring_rst_n are asynchronous and reach only the asynchronous pins of
# their reset synchronizers in this mode. The bound of one period of their own
# clock keeps assertion prompt. Hold is meaningless for an asynchronous pin.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# Each toggle request and acknowledge enters a two-stage synchronizer. The
# bound of one core period keeps the skew between a toggle and the word it
# guards below a cycle of either clock. Hold across asynchronous clocks has no
# meaning.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_config_copy.u_request_sync.first_stage*/D u_snapshot.u_request_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_config_copy.u_request_sync.first_stage*/D u_snapshot.u_request_sync.first_stage*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_config_copy.u_acknowledge_sync.first_stage*/D u_snapshot.u_acknowledge_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_config_copy.u_acknowledge_sync.first_stage*/D u_snapshot.u_acknowledge_sync.first_stage*/D}]

# CONTROL is held in the ring domain from a request until its acknowledge, and
# the core samples it only after the request has passed its synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_cells {u_config_copy.held_control*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_config_copy.held_control*}] -to [get_clocks clk]

# The counter snapshot is held in the core domain from an acknowledge until
# the next request, and the ring copies it only after the acknowledge has
# passed its synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_cells {u_snapshot.snapshot*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_snapshot.snapshot*}] -to [get_clocks ring_clk]

# REPAIR MARGIN
# The flow holds every pin to a capacitance and a slew below the library's
# limits, so that the wire that routing adds after the last repair leaves each
# pin inside its own limit. Sign-off reads the library's limits alone.
if {[info exists ::repair_capacitance]} {
  set_max_capacitance $::repair_capacitance [current_design]
}
if {[info exists ::repair_slew]} {
  set_max_transition $::repair_slew [current_design]
}
