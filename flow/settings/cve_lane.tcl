source flow/settings/common.tcl

# SYNTHESIS
set synth_black_box ""

# VIEWS
set block_lefs {}
set block_libs {}

# FLOORPLAN
# The outline is fixed at RTL freeze and is pinned here. The core then held
# the scan netlist's cells, grown by 11% for the clock tree and hold buffers
# that run R3 added, with the six macros at the specification's 56%. With
# hold repaired by class, the routed cells of R12 came to 1.10 times the
# globally placed ones (1.07 times the scan netlist's), so the floorplan
# stops if the netlist grown by 10% would fill more than 56 + 2 points of
# this core, and CI's check holds the placed cells grown by 10% to 56 +/- 2.
set die_size {99.09 148.50}
set core_size {96.93 146.34}
set utilization 0.56
set utilization_tolerance 2.0
set cell_growth 1.10
set core_margin 1.08
set macro_halo 2.0
set macro_gap 1.08

# Macro columns, listed from the south. The tables sit next to the decoder.
# Copy A and the literal table face east (MY), copy B and the distance table
# face west (R0), so that every macro's pins face the compare logic.
set west_column {*literal* *copy_a*even* *copy_a*odd*}
set east_column {*distance* *copy_b*even* *copy_b*odd*}

set pin_file flow/pins/cve_lane.pins
set pin_layer M5

# POWER GRID
# Stock ASAP7 strap widths. The M6 straps are the lane's supply pins, so their
# pitch also sets how often the top's M7 straps find a landing.
# The M5 offset puts a strap pair inside the row ends next to the east column,
# whose cells were otherwise fed over 5.3 um of M2 rail from one side.
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.03}
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set supply_pin_layer M6

# PLACEMENT
set place_density 0.62

# CLOCK TREE
# Leaves of 24 sinks over 40 um reached 73.5 ps at TT against the 60 ps
# clock pin limit, so the lane's clusters are half that in count and span.
# The six leaves that also drive an SRAM's clock pin still came out slowest,
# so they take the strongest buffer.
set cts_cluster_size 12
set cts_cluster_diameter 20
set cts_sram_leaf_buffer BUFx16f_ASAP7_75t_L
set block_masters {}

# ROUTING
set signal_layers M2-M6

# Paths that the placed timing report lists by name: the decoder's window
# loop, and each symbol table's address, formed a cycle after the code.
set key_paths {
  decoder_loop {-from {*u_decoder.u_window.window*/CLK *u_decoder.u_window.compare_bits_n*/CLK} -to *u_decoder.u_window.window*/D}
  decoder_compare {-from *u_decoder.u_window.window*/CLK -to *u_decoder.u_window.compare_bits_n*/D}
  literal_table_address {-to *u_decoder.u_literal_table.u_sram.u_macro/addr_in*}
  distance_table_address {-to *u_decoder.u_distance_table.u_sram.u_macro/addr_in*}
}
