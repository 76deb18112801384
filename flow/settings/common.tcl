# SYNTHESIS
# The platform bars the xp and x1p sizes to ease routing. DFFHQx4 has no scan
# twin, and scan flops and clock gates are placed by the flow, not by abc.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set assign_buffer {BUFx2_ASAP7_75t_L A Y}

# abc aims below the period by the setup uncertainty and the 5% late derate
# that placement and sign-off apply.
set abc_delay_target 1080

# SCAN
set scan_swaps {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PLACEMENT
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* *_ASAP7_75t_R}

# CLOCK TREE
# The tree runs on M4 and M5 in LVT buffers, with a strong root buffer.
# Clusters stay small enough for one BUFx4 leaf to drive each.
set clock_port clk
set clock_layers M4-M5
set clock_rc_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set register_masters *DF*

# TIMING REPAIR
# SS and FF are repaired together. Functional paths, SRAM inputs and chain
# ports keep 20 ps of hold margin. A stitch's margin is the most that a
# stitch near it lost from the tree to the routed extraction (7.0 ps in the
# trial lane R11) plus 2 ps for flat timing.
set setup_margin 10
set hold_margin 20
set stitch_hold_margin 9
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
# From global routing to extraction a stitch near its margin lost at most
# 4.5 ps in R11.
set global_route_adjustment 0.25
set route_stitch_hold_margin 7
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
