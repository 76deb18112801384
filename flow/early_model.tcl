# EARLY TIMING MODEL
# write_timing_model gives each output one clock-to-output arc, from the
# latest path to the pin, so a chip that times hold through that model sees
# the outputs change later than they can: up to 199.7 ps at SS on the top's
# outputs (run T11, make check-model). The early model is the same model with
# each clock-to-output table moved by the earliest minus the latest arrival
# at its pin, for that clock and that edge, both read here in the session
# that wrote the model, without derates, as write_timing_model reads the
# design. Its input checks are the late model's own. A chip
# reads it for min analysis (read_liberty -min) beside the late model
# (read_liberty -max); the integration notes say so.

# {clock edge} -> {earliest latest} in ps, for one output port, over the
# paths that a clock launches.
proc output_arrivals {port_name} {
  set pin [sta::find_pin $port_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock *" [$path tag]]} continue
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
        set key [list $clock $clock_edge $edge]
        set index [expr {$side eq "min" ? 0 : 1}]
        if {![dict exists $found $key]} {
          dict set found $key [list {} {}]
        }
        set pair [dict get $found $key]
        set old [lindex $pair $index]
        if {$old eq "" || ($side eq "min" && $time < $old) || ($side eq "max" && $time > $old)} {
          dict set found $key [lreplace $pair $index $index $time]
        }
      }
      $paths finish
    }
  }
  return $found
}

# Writes the early model beside the late one. Fails, and writes nothing,
# where an arc of the late model has no measured shift or a shift finds no
# arc.
proc write_early_model {late early} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set shifts {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    dict for {key pair} [output_arrivals $name] {
      lassign $pair earliest latest
      lassign $key clock clock_edge edge
      if {$earliest eq "" || $latest eq ""} {
        error "early model: $name $edge from $clock has only one of its earliest and latest arrivals"
      }
      if {$clock_edge ne "rise"} {
        error "early model: $name is launched on the falling edge of $clock, which the late model does not carry"
      }
      dict set shifts $name $clock $edge [expr {$earliest - $latest}]
    }
  }

  set input [open $late]
  set lines [split [read $input] "\n"]
  close $input
  set output {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set shifted 0
  set used {}
  foreach line $lines {
    if {[regexp {^(\s*library\s*\(\s*"?)([^")]+)("?\s*\).*)$} $line -> head name tail]} {
      set line "$head${name}_early$tail"
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\s*\(} $line]} {
      set table ""
    } elseif {$table ne "" && $type eq "rising_edge" && [regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$} $line -> head numbers tail]} {
      if {![dict exists $shifts $pin $related $table]} {
        error "early model: no earliest arrival for $pin $table from $related"
      }
      set shift [dict get $shifts $pin $related $table]
      set values [lmap value [split $numbers ","] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line "$head[join $values ,]$tail"
      dict set used "$pin $related $table" 1
      incr shifted
    } elseif {$type ne "" && $type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
      error "early model: $pin has a $type arc, which the early model does not handle"
    }
    lappend output $line
  }
  dict for {pin clocks} $shifts {
    dict for {clock edges} $clocks {
      dict for {edge shift} $edges {
        if {![dict exists $used "$pin $clock $edge"]} {
          error "early model: $pin $edge from $clock has a path but no arc in $late"
        }
      }
    }
  }
  set handle [open $early.part w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  file rename -force $early.part $early
  set worst 0.0
  dict for {pin clocks} $shifts {
    dict for {clock edges} $clocks {
      dict for {edge shift} $edges {
        set worst [expr {min($worst, $shift)}]
      }
    }
  }
  puts [format "views: early model %s, %d tables moved, by up to %.1f ps" $early $shifted $worst]
}
