# HOLD CLASSES
# Hold endpoints and the delay cells that serve them, sorted by the pin they
# end on. Only sta commands are used, so that the flow's sessions and the
# flat timing check share the sorting.
#   stitch_local  scan input fed by a register on the same clock leaf net
#   stitch_cross  scan input fed by a register on another leaf net
#   chain_port    scan input fed by a port or a lane, or a scan output port
#   sram          SRAM input
#   lane_input    lane input pin at the top
#   functional    every other endpoint

proc is_block_cell {cell} {
  set ref [get_property $cell ref_name]
  return [expr {[string match fakeram* $ref] || $ref eq "cve_lane"}]
}

proc clock_leaf {clock_pin} {
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq "" || $net eq "NULL"} {
    error "hold_classes: no clock net at [get_full_name $clock_pin]"
  }
  return [get_full_name $net]
}

# The pin that a register's clock reaches, for a register's scan input
proc register_clock_pin {cell} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

proc stitch_class {si_pin} {
  set starts [get_fanin -to $si_pin -flat -startpoints_only]
  if {[llength $starts] != 1} {
    error "hold_classes: [get_full_name $si_pin] has [llength $starts] start points"
  }
  set start [lindex $starts 0]
  if {[sta::object_type $start] eq "Port" || [$start is_top_level_port]} {
    return chain_port
  }
  set cell [get_cells -of_objects $start]
  if {[is_block_cell $cell]} {
    return chain_port
  }
  set capture [register_clock_pin [get_cells -of_objects $si_pin]]
  if {$capture eq ""} {
    error "hold_classes: no clock pin at [get_full_name $si_pin]"
  }
  if {[clock_leaf $start] eq [clock_leaf $capture]} {
    return stitch_local
  }
  return stitch_cross
}

# Every hold endpoint with its class, as a dict from pin name
proc hold_endpoint_classes {} {
  set classes [dict create]
  foreach pin [get_pins -quiet -hierarchical */SI] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    dict set classes [get_full_name $pin] [stitch_class $pin]
  }
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![dict exists $classes $name]} {
      dict set classes $name functional
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set classes $name [expr {[string match scan_out* $name] ? "chain_port" : "functional"}]
  }
  foreach cell [get_cells -quiet -hierarchical *] {
    if {[get_property $cell is_hierarchical] || ![is_block_cell $cell]} continue
    set lane [expr {[get_property $cell ref_name] eq "cve_lane"}]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $pin]
      set short [get_property $pin lib_pin_name]
      if {$short in {clk clk_in scan_en test_mode}} continue
      if {$lane} {
        dict set classes $name [expr {[string match scan_in* $short] ? "chain_port" : "lane_input"}]
      } else {
        dict set classes $name sram
      }
    }
  }
  return $classes
}

# Scan inputs that the stitch passes repair alone
proc stitch_pins {classes} {
  set pins {}
  dict for {name class} $classes {
    if {[string match stitch_* $class]} {
      lappend pins [get_pins $name]
    }
  }
  return $pins
}

proc is_hold_cell {cell} {
  return [expr {[string match HB* [get_property $cell ref_name]]
    || [string match hold* [get_property $cell name]]}]
}

# Each delay cell and each buffer that hold repair placed, by the class of
# the endpoints it feeds ("mixed" where those differ)
proc hold_cell_classes {classes} {
  set counts [dict create]
  foreach cell [get_cells -quiet -hierarchical *] {
    if {![is_hold_cell $cell]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set kinds {}
    foreach end [get_fanout -from $output -flat -endpoints_only] {
      set name [get_full_name $end]
      set kind [expr {[dict exists $classes $name] ? [dict get $classes $name] : "functional"}]
      if {$kind ni $kinds} {
        lappend kinds $kind
      }
    }
    set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    dict incr counts $kind
  }
  return $counts
}

# Hold slack of each class in each loaded scene, with the delay cells by
# class, written to NAME.hold, endpoints within 40 ps to NAME.hold_ends and
# the worst path of each class to NAME.hold_paths.rpt
proc report_hold_classes {name classes {scenes {}}} {
  global out
  if {![llength $scenes]} {
    set scenes [sta::scenes]
  }
  set by_class [dict create]
  dict for {pin class} $classes {
    dict lappend by_class $class $pin
  }
  set lines {}
  set paths $out/$name.hold_paths.rpt
  close [open $paths w]
  set endpoints [open $out/$name.hold_ends w]
  foreach class {stitch_local stitch_cross chain_port sram lane_input functional} {
    if {![dict exists $by_class $class]} continue
    set pins [get_pins -quiet [dict get $by_class $class]]
    set ports [get_ports -quiet [dict get $by_class $class]]
    set ends [concat $pins $ports]
    foreach scene $scenes {
      set found [find_timing_paths -path_delay min -to $ends -scenes $scene \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 40]
      set worst ""
      set counts {0 0 0 0}
      foreach path_end $found {
        set slack [sta::time_sta_ui [$path_end slack]]
        puts $endpoints [format "%s %s %s %.2f" [get_full_name [$path_end pin]] $class $scene $slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        foreach limit {0 5 10 20} index {0 1 2 3} {
          if {$slack < $limit} {
            lset counts $index [expr {[lindex $counts $index] + 1}]
          }
        }
      }
      if {$worst eq ""} {
        set best [find_timing_paths -path_delay min -to $ends -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        set worst [expr {[llength $best] ? [sta::time_sta_ui [[lindex $best 0] slack]] : "none"}]
      }
      if {$worst ne "none"} {
        set worst [format %.1f $worst]
      }
      lappend lines [format "%-12s %-3s endpoints %6d  worst %8s ps  below 0/5/10/20 ps %s" \
        $class $scene [llength $ends] $worst [join $counts /]]
      set handle [open $paths a]
      puts $handle "\n==== $class $scene"
      close $handle
      report_checks -path_delay min -to $ends -scenes $scene -fields {slew cap fanout} -digits 1 >> $paths
    }
  }
  close $endpoints
  dict for {class count} [hold_cell_classes $classes] {
    lappend lines [format "cells %-12s %6d" $class $count]
  }
  set handle [open $out/$name.hold w]
  puts $handle [join $lines "\n"]
  close $handle
  foreach line $lines {
    puts "hold: $name $line"
  }
}

# Worst hold slack in ps over the endpoints of the given classes in one
# scene, or a large number where none is constrained
proc worst_hold {classes kinds scene} {
  set names {}
  dict for {pin class} $classes {
    if {$class in $kinds} {
      lappend names $pin
    }
  }
  set ends [concat [get_pins -quiet $names] [get_ports -quiet $names]]
  if {![llength $ends]} {
    return 1e9
  }
  set found [find_timing_paths -path_delay min -to $ends -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $found]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $found 0] slack]]
}
