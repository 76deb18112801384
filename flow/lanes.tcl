# LANES
# A lane's registers sit at its own insertion delay behind its clock pin, so
# each lane is matched to the top registers that face it: delay buffers go
# into the lane's feed while it is early. The buffers are made in the
# database, since the resizer's insert_buffer stops once routing has begun.
proc new_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc lane_insertion {corner} {
  global lane_insertion_file
  return [string trim [read [open [string map [list _ss. _$corner.] $lane_insertion_file]]]]
}

# Clock pins of the top's registers that launch into each lane's inputs or
# capture its outputs, by lane instance.
proc facing_registers {lane_pins} {
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set registers [get_full_name $pin] 1
  }
  set facing {}
  foreach iterm $lane_pins {
    set cell [get_cells [[$iterm getInst] getName]]
    set pins {}
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
      if {[dict exists $registers [get_full_name $pin]]} {
        dict set pins [get_full_name $pin] 1
      }
    }
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
        if {[dict exists $registers [get_full_name $clock_pin]]} {
          dict set pins [get_full_name $clock_pin] 1
        }
      }
    }
    if {![dict size $pins]} {
      error "lanes: no register of the top faces [[$iterm getInst] getName]"
    }
    dict set facing [$iterm getInst] [dict keys $pins]
  }
  return $facing
}

proc facing_arrival {pins corner} {
  set values [lmap pin $pins {pin_arrival $pin $corner}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Lane registers minus the top registers facing them, at SS and FF.
proc lane_differences {iterm facing} {
  set lane [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set differences {}
  foreach corner {ss ff} {
    set top [facing_arrival [dict get $facing [$iterm getInst]] $corner]
    dict set differences $corner [expr {[pin_arrival $lane $corner] + [lane_insertion $corner] - $top}]
  }
  return $differences
}

proc lane_error {iterm facing} {
  set differences [lane_differences $iterm $facing]
  return [expr {([dict get $differences ss] + [dict get $differences ff]) / 2.0}]
}

# Delay buffers go ahead of the buffer by the lane's clock pin.
proc pad_lane {iterm facing label offset} {
  global lane_delay_buffer lane_tolerance row_height
  set row [expr {round($row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set lane [[$iterm getInst] getName]
  set feed_input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
  lassign [iterm_centre $iterm] x y
  set extra 0
  while {[lane_error $iterm $facing] < -$lane_tolerance / 2.0 && $extra < 16} {
    incr extra
    set driver_net [$feed_input getNet]
    set net [new_clock_net ${lane}_clock_${label}${extra}_clk]
    $feed_input disconnect
    $feed_input connect $net
    new_buffer $lane_delay_buffer ${lane}_clock_${label}$extra $x [expr {$y - ($offset + $extra) * $row}] $driver_net $net
    estimate_parasitics_again
  }
  return $extra
}

# The reverse: the buffer's loads go back to its input net.
proc remove_pad {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# After global routing the design is routed again after each change before
# the wires are estimated. The incremental route left the estimator with
# parasitics it refused (EST-0104) once buffers had been made in the database.
proc estimate_parasitics_again {} {
  if {[info exists ::lane_parasitics] && $::lane_parasitics eq "global_routing"} {
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc lane_report {lane_pins facing} {
  set lines {}
  foreach corner {ss ff} {
    foreach iterm $lane_pins {
      set lane [[$iterm getInst] getName]
      set pins [dict get $facing [$iterm getInst]]
      set arrival [pin_arrival $lane/[[$iterm getMTerm] getName] $corner]
      set top [facing_arrival $pins $corner]
      lappend lines [format "%s %s: pin %.1f ps, registers %.1f ps, %d facing top registers %.1f ps, difference %+.1f ps" \
        $corner $lane $arrival [expr {$arrival + [lane_insertion $corner]}] [llength $pins] $top \
        [expr {$arrival + [lane_insertion $corner] - $top}]]
    }
  }
  return $lines
}

# LANES ON ROUTED WIRES
# Global routing moves the feeds and the top's leaves by tens of picoseconds
# against the placement estimate, so each lane that is now early gets more
# delay, and each that is now late loses the delay buffers added last.
proc rebalance_lanes {lane_pins} {
  global out lane_tolerance
  set ::lane_parasitics global_routing
  set facing [facing_registers $lane_pins]
  set lines [list "before" {*}[lane_report $lane_pins $facing]]
  foreach iterm $lane_pins {
    set lane [[$iterm getInst] getName]
    set removed 0
    while {[lane_error $iterm $facing] > $lane_tolerance / 2.0} {
      set pads [lsort -dictionary [lmap inst [get_cells -quiet ${lane}_clock_pad*] {get_full_name $inst}]]
      if {![llength $pads]} {
        break
      }
      remove_pad [lindex $pads end]
      incr removed
      estimate_parasitics_again
    }
    set added [pad_lane $iterm $facing route 36]
    lappend lines [format "%s: %d delay buffers added, %d removed" $lane $added $removed]
  }
  lappend lines "after" {*}[lane_report $lane_pins $facing]
  set handle [open $out/8_global_route.lanes.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "global_route: [join $lines "\nglobal_route: "]"
}
