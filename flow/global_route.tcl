source flow/common.tcl
source flow/clock.tcl

# The top starts from its lanes' second matching, the lane from its tree.
set route_from 7_cts
if {[info exists ::env(ROUTE_FROM)]} {
  set route_from $::env(ROUTE_FROM)
}
read_built_stage $out/$route_from.odb

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set_wire_rc -clock -layer $clock_rc_layer

# GLOBAL ROUTE
# The route stops on any overflow that is left.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/8_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/8_global_route.congestion.rpt
estimate_parasitics -global_routing

# Where the settings ask, setup repair keeps the buffers that the slew and
# capacitance repair just placed, which it would otherwise take out again.
set setup_options {}
if {[info exists keep_repair_buffers] && $keep_repair_buffers} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_options
set stitch_hold_margin $route_stitch_hold_margin
repair_hold 8_global_route
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/8_global_route.congestion.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree 8_global_route
report_summary 8_global_route
report_paths 8_global_route
write_stage 8_global_route
