source flow/common.tcl
source flow/clock.tcl
source flow/lanes.tcl

read_built_stage $out/7_shift.odb

# LANES ON ROUTED WIRES
# The lanes were matched to the top on placement estimates. Here the design
# is routed globally and each lane is matched again on those wires, in a
# session of its own: after buffers made in the database, the estimator of a
# session that goes on to repair refused its parasitics (EST-0104). The
# routes are dropped, and the next stage routes again from the start.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set_wire_rc -clock -layer $clock_rc_layer
pin_access
global_route -congestion_iterations 50
estimate_parasitics -global_routing

set lane_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    lappend lane_pins [$inst findITerm $clock_port]
  }
}
rebalance_lanes $lane_pins
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
write_stage 7_lanes
