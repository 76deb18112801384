source flow/settings/common.tcl

# SYNTHESIS
set synth_black_box cve_lane

# VIEWS
# The lane enters as its abstract and its timing model, one corner a session.
set block_lefs {build/cve_lane/views/cve_lane.lef}
set block_libs {
  ss {build/cve_lane/views/cve_lane_ss.lib}
  tt {build/cve_lane/views/cve_lane_tt.lib}
  ff {build/cve_lane/views/cve_lane_ff.lib}
}

# FLOORPLAN
# Four lanes in a row over a south strip that holds the staging macros, the
# input registers, dispatch and the source bus, under a result strip that
# holds the order queue and the result registers. The outline is fixed at RTL
# freeze and pinned here. It was sized from the lane's abstract: four lanes,
# three channels and a side margin at each end, by the strips and the lane's
# height. With the lane at 99.09 x 148.50 um, margins of 4 um and a result
# strip of 48 rows that gives 436.48 x 211.68 um, an aspect of 2.06 inside
# the specification's band of 1.9 to 2.1. The width is held to the nanometre
# (436.482 um) so that the core stays a whole number of sites. The floorplan
# stops if the lanes and strips no longer fit.
set die_size {436.482 211.68}
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_channel 9.99
set side_margin 4.0
set south_strip 48.06
set result_strip 12.96
set core_margin 1.08
set macro_halo 2.0

# Each lane's staging pair sits under it, the even bank facing east (MY) at
# the lane's west edge and the odd bank facing west (R0) at its east edge.
set staging_pattern {*u_staging%d.u_even_bank* *u_staging%d.u_odd_bank*}

set pin_file flow/pins/cve_top.pins
set north_pin_span 100.0                 ;# um, centred over the result unit
set pin_layers {south M5 north M5 west M4 east M4}

# POWER GRID
# The strips keep the lane's M5 and M6 straps. M7 straps cross the lanes and
# land on their M6 supply pins. The M8 and M9 mesh follows the bumps, which
# sit on a 40 um grid for each rail with VSS offset by half a pitch, so every
# M8 and M9 strap runs under a row or column of bumps. M8 takes 2 um at most,
# and pdngen drops the middle strap at 3.2 um apart, so 1.6 um straps stand
# 4 um apart. Three of them under each bump left the south strip 2.77% low on
# VSS at its south-west corner (run T10): the strip's foot is 30 to 40 um
# from the first row of VSS bumps, and M9 and M7 carry its current down. Five
# straps cover the whole 16 um pad.
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0}
set bump_pitch 40.0
set bump_offset 20.0                     ;# first VDD bump from the die's corner, both axes
set mesh_width 1.6
set mesh_lines {-8.0 -4.0 0.0 4.0 8.0}
set supply_pin_layer M9

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# The top builds its own H-tree down to fourteen taps, and the builder adds the
# short trees below them. A repeater every 60 um of the tree's runs cost a
# stage of about 27 ps at SS on each 107 um run of the first level (run T10),
# so the runs take one every 110 um, and the first level is one BUFx12f run.
# Leaves of 24 sinks over 40 um of the sparse strips drove their last pins at
# 133 ps of slew (T5), and of 16 over 30 um still at 86 ps (T7), so the top's
# clusters are smaller again.
# The tree's runs cross the staging macros, which block M4, so the top's clock
# nets may also use M6 and M7 over them.
set block_masters {cve_lane}
set ring_clock_port ring_clk
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_trunk_buffer BUFx16f_ASAP7_75t_L
set tree_buffer BUFx12f_ASAP7_75t_L
set tree_segment 110.0
set tap_delay_buffer BUFx2_ASAP7_75t_L
set tap_tolerance 12.0                   ;# ps, more than half a delay buffer
set cts_cluster_size 12
set cts_cluster_diameter 20
set sram_clock_buffer BUFx8_ASAP7_75t_L
set clock_layers M4-M7

# Each lane hangs on the tree behind a buffer by its pin, and the lane's own
# insertion delay, which its view sessions measure, counts from that pin. A
# delay buffer ahead of the lane's buffer moves the lane by about 20 ps, so a
# lane is padded only when it is more than half of that early.
set lane_insertion_file build/cve_lane/views/cve_lane_ss.insertion
set lane_buffer BUFx12f_ASAP7_75t_L
set lane_delay_buffer BUFx2_ASAP7_75t_L
set lane_tolerance 20.0
# The ECO stage chooses each lane's feed against the plan's limits (doc/plan.rst,
# Clock tree targets): the lane within lane_tolerance of its facing
# registers, and both within these insertion delays, in ps, below the clock
# net that they share. The lane's buffer and the delay buffer nearest it may
# take these sizes there, in LVT and in SLVT. In LVT alone the steps stood
# 2 to 4 ps apart at SS, and lane 2's best choice was 6.9 ps early at SS and
# 7.7 ps late at FF, 0.1 ps over the FF limit once routed (run T16): the
# lanes may stand up to lane_tolerance early at SS, and the SLVT sizes give
# the steps that reach there.
set lane_insertion_limit {ss 350.0 ff 210.0}
set lane_buffer_sizes {
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set lane_pad_sizes {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
}

# TIMING REPAIR
# The strips are mostly empty, so hold repair may add as many buffers as the
# top has cells. Routing grew one pin 0.6% over its 92.16 fF limit after the
# last repair (run T6), so the top's SDC gives the flow a limit of 83 fF. The
# source bus's nets to the four lanes, 200 to 400 um long, came out of
# extraction at up to 405 ps of slew against 320, where the repair's own
# estimate had left them unbuffered (T8), so the flow's slew limit is 240 ps.
set hold_buffer_percent 100
set repair_capacitance 83
set repair_slew 240

# Setup repair on the global route's wires took out five of the buffers that
# the slew and capacitance repair had put on the source bus, whose nets reach
# all four lanes, and left 66 pins over the slew limit (run T7). Those
# buffers stay. The flow's final report read +4.4 ps where sign-off read
# -2.1 ps on res_ready, so the top keeps more setup margin than the lane.
set keep_repair_buffers 1
set setup_margin 25

# ROUTING
set signal_layers M2-M7

# Paths that the placed timing report lists by name: the staging read data
# and the source bus into the lanes, and the lane results into the queue.
set key_paths {
  staging_to_lane {-to u_lane*/cmp_data*}
  source_to_lane {-to u_lane*/src_data*}
  lane_results {-through u_lane*/res_*}
}
