source build/platform/platform.tcl
source flow/settings/$::env(DESIGN).tcl
source flow/hold_classes.tcl

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)
set stage_start [clock milliseconds]

proc read_views {} {
  global tech_lef cell_lefs macro_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
}

# One corner a session: with several loaded, views written from the session
# mix their clock-to-output times.
proc read_libraries {corner} {
  global cell_libs macro_libs block_libs
  # The kit's Liberty has harmless timing groups on output pins.
  suppress_message STA 1212
  foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
  }
  if {[dict exists $block_libs $corner]} {
    foreach lib [dict get $block_libs $corner] {
      read_liberty $lib
    }
  }
}

# Repair after the tree sees SS and FF together. The SRAMs have a typical view
# only, which stands in at both corners.
proc read_corners {corners} {
  global cell_libs macro_libs block_libs
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
    if {[dict exists $block_libs $corner]} {
      foreach lib [dict get $block_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops the power grid
# checks (PSM-0021), so they take the extraction rules' values.
proc set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_stage {db {corners ss}} {
  global design place_dont_use
  read_db $db
  if {[llength $corners] == 1} {
    read_libraries $corners
  } else {
    read_corners $corners
  }
  set_rc
  read_sdc constraints/$design.func.sdc
  set_dont_use $place_dont_use
}

# From the clock tree on, port budgets count from the tree's mean arrival.
proc read_built_stage {db} {
  set ::clock_tree_built 1
  read_stage $db {ss ff}
  set_propagated_clock [all_clocks]
}

# Hold repair may use the kit's delay cells, which the platform bars with the
# other xp sizes. One delay cell stands in for two to four buffers on a scan
# input.
#
# The scan input's hold arc has no mode condition, so the functional session
# times every stitch as well. The functional pass runs with the stitches
# hidden by a false path that lives only in this session, then the stitch
# pass repairs them at their own margin, below every other class's. Clock
# gates held by the scan enable pass no edge in the shift constraints, which
# is why stitches are repaired here and not in a shift session. Only the
# session's own exception is lifted: OpenSTA lifts every hold exception whose
# endpoints meet the ones given, the constraints' own included.
proc repair_hold {{name ""} {with_stitches 1}} {
  global hold_margin stitch_hold_margin hold_buffer_percent hold_cells place_dont_use
  set classes [hold_endpoint_classes]
  set stitches [stitch_pins $classes]
  unset_dont_use [get_lib_cells $hold_cells]

  # FUNCTIONAL PASS
  if {[llength $stitches]} {
    set_false_path -hold -to $stitches
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  if {[llength $stitches]} {
    unset_path_exceptions -hold -to $stitches
  }

  # STITCH PASS
  if {$with_stitches && $stitch_hold_margin ne "none" && [llength $stitches]} {
    if {$stitch_hold_margin > $hold_margin} {
      error "repair_hold: stitch margin $stitch_hold_margin ps above the functional $hold_margin ps"
    }
    repair_timing -hold -hold_margin $stitch_hold_margin -max_buffer_percent $hold_buffer_percent
  }
  set_dont_use $place_dont_use
  if {$name ne ""} {
    report_hold_classes $name $classes
  }
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
  write_seconds $name
}

proc write_seconds {name} {
  global out stage_start
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  puts [format "stage: %s written after %.0f s" $name $seconds]
  set handle [open $out/$name.seconds w]
  puts $handle [format %.0f $seconds]
  close $handle
}

# Cells, taps and macros over the core, as sign-off counts utilization.
proc report_summary {name} {
  global out
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set summary [dict create \
    stage $name \
    cells $cells \
    taps $taps \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
  foreach scene [sta::scenes] {
    set corner [sta::find_scene $scene]
    foreach {check side} {setup max hold min} {
      dict set summary ${check}_wns_${scene}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]
      dict set summary ${check}_tns_${scene}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
    }
  }
  set handle [open $out/$name.summary w]
  dict for {key value} $summary {
    puts $handle "$key $value"
  }
  close $handle
  puts "summary: $summary"
}

# Worst paths overall, then the paths that the settings name.
proc report_paths {name} {
  global out key_paths
  set report $out/$name.timing.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  dict for {label selection} $key_paths {
    set handle [open $report a]
    puts $handle "\n==== $label"
    close $handle
    set args {}
    foreach {option pattern} $selection {
      lappend args $option [get_pins -quiet $pattern]
    }
    report_checks -path_delay max {*}$args -fields {slew cap fanout} -digits 1 >> $report
  }
}
