source flow/common.tcl
source flow/clock.tcl
source flow/lanes.tcl
source flow/taps.tcl
source flow/eco_route.tcl

# The routed database is judged at SS, TT and FF on extracted wires, since
# sign-off reads clock-pin slew at TT and slack at SS and FF.
set ::clock_tree_built 1
read_stage $out/9_route.odb {ss tt ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# LIMITS
# Each ECO limit keeps a few picoseconds for the difference between the
# flow's extraction and sign-off's. Stitches keep that gap and 2 ps for flat
# timing. Sign-off holds clock pins to 60 ps at TT.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_stitch_hold_margin 3
set eco_clock_slew 56
set eco_repeater BUFx4_ASAP7_75t_L
set clock_upsizes {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

proc read_parasitics {spef} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}

proc slack {side corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# Clock pins of registers and macros over the ECO's slew limit at TT. This
# OpenSTA applies no -clock_path slew limit, so each sink's slew is read from
# its own report at TT.
proc slow_clock_pins {} {
  global eco_clock_slew
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_slews -scenes tt $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
      error "eco: no slew read for $name: $text"
    }
    if {max($rise, $fall) > $eco_clock_slew} {
      lassign [sta::sta_to_db_pin $pin] iterm bterm
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: no pin $name in the database"
      }
      lappend pins $iterm
    }
  }
  return $pins
}

# Signal nets with load pins over the slew limit on extracted wires, each
# with those pins
proc slow_signal_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no pin $name"
    }
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    dict lappend nets [$net getName] $iterm
  }
  return $nets
}

proc report_state {name} {
  global out
  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "%s %s: setup %.1f ps, hold %.1f ps" $name $corner [slack max $corner] [slack min $corner]]
  }
  lappend lines [format "%s: %d clock pins over the ECO slew limit at TT, %d slew and %d capacitance violations" $name \
    [llength [slow_clock_pins]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach line $lines {
    puts "eco: $line"
  }
  return $lines
}

# The routed database's own extraction, made in a session of its own
read_parasitics $out/9_route.spef
set before [report_state before]

report_hold_classes 9_route [set classes [hold_endpoint_classes]] {ss ff}

# WHAT NEEDS AN ECO
# Hold is judged by class, each against its own margin.
set hold_short 0
foreach scene {ss ff} {
  if {[worst_hold $classes {chain_port sram lane_input functional} $scene] < $eco_hold_margin} {
    set hold_short 1
  }
  if {$eco_stitch_hold_margin ne "none"
      && [worst_hold $classes {stitch_local stitch_cross} $scene] < $eco_stitch_hold_margin} {
    set hold_short 1
  }
}
set clock_pins [slow_clock_pins]
set needs_eco [expr {[slack max ss] < $eco_setup_margin || $hold_short || [slack max ff] < $eco_setup_margin
  || [llength $clock_pins] > 0 || [sta::max_slew_violation_count] > 0
  || [sta::max_capacitance_violation_count] > 0}]

# The top's taps and lanes are matched again on every run, on this
# extraction (flow/taps.tcl).
set top_taps [expr {[llength [top_tap_buffers]] > 0}]
set needs_eco [expr {$needs_eco || $top_taps}]
set clock_lines {}
set ::eco_reroute_nets {}

set after $before
if {$needs_eco} {
  set placed [eco_placement]
  global_route -start_incremental

  # TAPS AND LANES
  if {$top_taps} {
    set clock_lines [match_clock_extracted]
    foreach line $clock_lines {
      puts "eco: $line"
    }
  }

  # CLOCK LEAVES
  # A leaf that drives a clock pin over the limit takes the next larger buffer.
  set drivers [dict create]
  foreach iterm $clock_pins {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] over the clock slew limit, driven by [$inst getName] ([[$inst getMaster] getName])"
    dict set drivers [$inst getName] $inst
  }
  set upsized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_upsizes $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $clock_upsizes $master]]
      incr upsized
    }
  }
  puts "eco: $upsized clock buffers upsized"

  # SIGNALS
  # The global route's estimate left some long nets under the slew limit that
  # extraction puts over it, and repair_design sees no extracted wires here
  # (EST-0027, run T11). Each such net gets a buffer half way between its
  # driver and its slow loads, which then hang on the buffer.
  set repeaters 0
  dict for {name pins} [slow_signal_nets] {
    set net [$block findNet $name]
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach iterm $pins {
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [iterm_centre $driver] from_x from_y
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {($from_x + $sum_x / [llength $pins]) / 2}]
    set y [expr {($from_y + $sum_y / [llength $pins]) / 2}]
    incr repeaters
    insert_buffer -buffer_cell $eco_repeater -net [get_nets $name] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_repeater$repeaters -net_name eco_repeater${repeaters}_net
  }
  puts "eco: $repeaters repeaters on slow signal nets"
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  set hold_margin $eco_hold_margin
  set stitch_hold_margin $eco_stitch_hold_margin
  repair_hold

  # Feeds that lost a delay buffer to the tap matching are routed again too.
  eco_route $placed $::eco_reroute_nets $out/9_eco.drc.rpt

  # The database is written before extraction, which drops the router's
  # patches.
  write_db $out/9_eco.odb
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/9_eco.spef
  read_parasitics $out/9_eco.spef
  set after [report_state after]
  report_hold_classes 9_eco $classes {ss ff}
  if {$top_taps} {
    lappend after {*}[clock_report_extracted]
  }
} else {
  write_db $out/9_eco.odb
  file copy -force $out/9_route.spef $out/9_eco.spef
}

set handle [open $out/9_eco.txt w]
puts $handle [join [concat $before $clock_lines $after] "\n"]
close $handle
report_summary 9_eco
write_seconds 9_eco
