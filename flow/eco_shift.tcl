source flow/common.tcl
source flow/eco_route.tcl

# SHIFT MODE ON EXTRACTED WIRES
# The ECO stage reads the functional constraints only, where the test-mode
# reset paths are false for hold. They are judged here in shift, at the same
# margin. Stitches were repaired in the functional session, where the clock
# gates pass an edge, so they are hidden here.
set ::clock_tree_built 1
read_db $out/9_eco.odb
read_corners {ss ff}
set_rc
set_dont_use $place_dont_use
read_sdc constraints/$design.shift.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {ss ff} {
  read_spef -corner $corner $out/9_eco.spef
}
set eco_hold_margin 5

set classes [hold_endpoint_classes]
report_hold_classes 9_shift $classes {ss ff}
set stitches [stitch_pins $classes]
proc shift_slack {corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
}
set_false_path -hold -to $stitches
set before [list [shift_slack ss] [shift_slack ff]]
puts [format "eco_shift: hold without stitches %.1f ps SS, %.1f ps FF" {*}$before]
unset_path_exceptions -hold -to $stitches

set lines [list [format "before: shift hold without stitches %.1f ps SS, %.1f ps FF" {*}$before]]
if {min([lindex $before 0], [lindex $before 1]) < $eco_hold_margin} {
  set placed [eco_placement]
  global_route -start_incremental
  set hold_margin $eco_hold_margin
  repair_hold "" 0
  eco_route $placed {} $out/9_shift.drc.rpt
  write_db $out/9_eco.odb
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/9_eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/9_eco.spef
  }
  set_false_path -hold -to $stitches
  lappend lines [format "after: shift hold without stitches %.1f ps SS, %.1f ps FF" [shift_slack ss] [shift_slack ff]]
  unset_path_exceptions -hold -to $stitches
  report_hold_classes 9_shift.after $classes {ss ff}
}
set handle [open $out/9_shift.txt w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
  puts "eco_shift: $line"
}
write_seconds 9_shift
