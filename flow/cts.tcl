source flow/common.tcl
source flow/clock.tcl

read_stage $out/6_place.odb {ss ff}
set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M4 and M5, so its wires are estimated at M5's RC and
# not at the platform's 51 ohm/um.
set_routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well apart from the registers. Their clock pins leave the clock net for the
# build and are hung on the register tree after it.
set clock_net [$block findNet $clock_port]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins off the tree"

# CLOCK TREE
# The builder delays every branch to match its slowest. With gate clusters of
# up to 84 um, the literal store's gate shared a leaf with copy A's gates 27 um
# away, and its 1,144 registers set the lane's insertion delay. Clusters of at
# most 24 um give each group of gates a leaf of its own.
set cts_gate_cluster_size 4
set cts_gate_cluster_diameter 24
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -apply_ndr none -dont_use_dummy_load \
  -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the leaf of the ungated tree nearest its clock pin, so that
# it is clocked with the registers that it talks to.
set leaves [ungated_leaves $clock_net]
foreach iterm $macro_clock_pins {
  set leaf [nearest_leaf $leaves $iterm]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName] on [$leaf getName]"

  # An SRAM's clock pin and its wire slow the leaf's other sinks, so where
  # the settings name one, that leaf gets a stronger buffer.
  if {[info exists cts_sram_leaf_buffer]} {
    set driver [[$leaf getFirstOutput] getInst]
    $driver swapMaster [[ord::get_db] findMaster $cts_sram_leaf_buffer]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
global_connect

# PORT BUDGETS
# Read again with the tree built, so that every port delay counts from the
# tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 7_cts.pre_repair

# TIMING REPAIR
# Setup first at both corners, then hold with a margin for the few
# picoseconds that flat timing and extraction take from it.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_hold_classes 7_cts.pre_repair [hold_endpoint_classes]
repair_hold 7_cts
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 7_cts
report_summary 7_cts
report_paths 7_cts
write_stage 7_cts
