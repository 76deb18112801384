source flow/common.tcl

# Hold by class on a saved database of either level. WIRES is placement,
# global_route (routed again here, as the stage routed it) or a SPEF file.
set ::clock_tree_built 1
read_stage $::env(DB) {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
set wires $::env(WIRES)
if {$wires eq "placement"} {
  estimate_parasitics -placement
} elseif {$wires eq "global_route"} {
  set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
  pin_access
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  foreach corner {ss ff} {
    read_spef -corner $corner $wires
  }
}
report_hold_classes $::env(NAME) [hold_endpoint_classes] {ss ff}
