# Usage: SIDE=flat|model CORNER=ss|tt|ff [DESIGN=cve_top] [VIEWS=build/DESIGN/views] [LANE_VIEWS=build/cve_lane/views]
#        [MODEL=VIEWS/DESIGN_CORNER.lib] [EARLY=VIEWS/DESIGN_CORNER_early.lib] [REPORT=build/checks/model_check]
#        sta -no_init -exit -threads 2 checks/model_check.tcl
# The flat side runs first and writes its figures, which the model side reads.

# TOLERANCE
# Below the 8 ps hold uncertainty. The figures that set it are in the
# Integration notes, Timing model check.
set tolerance 5.0

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "model_check: FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    give_up "$what '$path' is missing"
  }
  return $path
}

set design [input DESIGN cve_top]
set side [input SIDE]
if {$side ni {flat model}} {
  give_up "SIDE is '$side', not flat or model"
}
set corner [input CORNER]
if {$corner ni {ss tt ff}} {
  give_up "CORNER is '$corner', not ss, tt or ff"
}
set views [input VIEWS build/$design/views]
set netlist [need_file $views/$design.v "top netlist"]
set report [input REPORT build/checks/model_check]
file mkdir $report
set figures_file $report/flat_$corner.txt
if {$side eq "flat"} {
  file delete $figures_file $figures_file.part
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Worst path end of one kind, or nothing.
proc worst_end {options accept} {
  set worst ""
  foreach end [find_timing_paths {*}$options -group_path_count 1000 -endpoint_path_count 1] {
    if {![{*}$accept $end]} {
      continue
    }
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc at_register {end} {
  return [expr {[$end is_check] || [$end is_latch_check]}]
}

proc from_register {end} {
  return [expr {![[[[$end path] start_path] pin] is_top_level_port]}]
}

# PORT FIGURES
# Times are taken at the port, from the clock's edge at its own port. An
# input gives the latest arrival that still meets setup at its first
# registers and the earliest that meets hold, and an output the latest and
# earliest arrival from its last registers.
proc port_figures {port} {
  set name [get_full_name $port]
  set figures {}
  if {[get_property $port direction] eq "input"} {
    foreach {figure side} {setup max hold min} {
      set end [worst_end [list -from $port -path_delay $side] at_register]
      if {$end eq ""} {
        continue
      }
      set start [[[$end path] start_path] arrival]
      if {$side eq "max"} {
        set required [expr {$start + [$end slack]}]
      } else {
        set required [expr {$start - [$end slack]}]
      }
      dict set figures $figure [ps $required]
      dict set figures clock [get_name [get_property $end startpoint_clock]]
    }
  } else {
    foreach {figure side} {latest max earliest min} {
      set end [worst_end [list -to $port -path_delay $side] from_register]
      if {$end eq ""} {
        continue
      }
      dict set figures $figure [ps [$end data_arrival_time]]
      dict set figures clock [get_name [get_property $end endpoint_clock]]
    }
  }
  return $figures
}

# Ports whose paths all end on a path delay without clock latency are
# asynchronous, and neither side times them against a clock.
proc asynchronous {port} {
  if {[get_property $port direction] ne "input"} {
    return 0
  }
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 10 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

# FLAT SIDE
# The routed netlist with its parasitics and the lanes' own timing models,
# under the constraints that the model is written with: no outside driver,
# and neither derates nor uncertainty, which write_timing_model leaves out of
# the model.
if {$side eq "flat"} {
  set lane_views [input LANE_VIEWS build/cve_lane/views]
  source [need_file [input PLATFORM build/platform/platform.tcl] "platform set-up"]
  suppress_msg 1212
  set libs [concat $cell_libs($corner) $macro_libs]
  if {$design eq "cve_top"} {
    lappend libs $lane_views/cve_lane_$corner.lib
  }
  foreach lib $libs {
    read_liberty [need_file $lib "Liberty"]
  }
  read_verilog $netlist
  if {![link_design $design]} {
    give_up "$design did not link"
  }
  read_spef [need_file $views/${design}_$corner.spef "parasitics"]
  set ::clock_tree_built 1
  set ::writing_views 1
  read_sdc [need_file [input SDC constraints/$design.func.sdc] "constraints"]
  set_propagated_clock [all_clocks]
  unset_timing_derate
  unset_clock_uncertainty -setup -hold [all_clocks]

  # The file only appears once complete, so that a crash leaves none.
  set handle [open $figures_file.part w]
  set sources {}
  foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    puts $handle [format "clock %s %s %s" [get_name $clock] [get_property $clock period] $source]
    lappend sources $source
  }
  foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
    lassign $port name port
    if {$name in $sources} {
      continue
    }
    if {[asynchronous $port]} {
      puts $handle "skip $name asynchronous"
      continue
    }
    set figures [port_figures $port]
    if {![dict exists $figures clock]} {
      puts $handle "skip $name unclocked"
      continue
    }
    set load [format %.2f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    puts $handle "port $name [get_property $port direction] [dict get $figures clock] $load"
    dict for {figure value} $figures {
      if {$figure ne "clock"} {
        puts $handle "figure $name $figure $value"
      }
    }
  }
  close $handle
  file rename -force $figures_file.part $figures_file
  puts "model_check: [string toupper $corner] flat figures in $figures_file"
  exit 0
}

# FLAT FIGURES
set clocks {}
set ports {}
set flat {}
set skipped {}
set handle [open [need_file $figures_file "flat figures"]]
while {[gets $handle line] >= 0} {
  if {[regexp {^clock (\S+) ([0-9.]+) (\S+)$} $line -> name period source]} {
    lappend clocks [list $name $period $source]
  } elseif {[regexp {^port (\S+) (input|output) (\S+) ([0-9.]+)$} $line -> name direction clock load]} {
    dict set ports $name [list $direction $clock $load]
  } elseif {[regexp {^figure (\S+) (setup|hold|latest|earliest) (-?[0-9.]+)$} $line -> name figure value]} {
    dict set flat $name $figure $value
  } elseif {[regexp {^skip (\S+) (asynchronous|unclocked)$} $line -> name reason]} {
    dict set skipped $name $reason
  } else {
    give_up "unparsed line in $figures_file: '$line'"
  }
}
close $handle
if {![llength $clocks] || ![dict size $flat]} {
  give_up "$figures_file holds no clock or no figure"
}

# MODEL SIDE
# The model is instanced in a wrapper with the netlist's own ports, and every
# port gets a delay of 0 against the flat side's clock. The clocks are
# propagated, or the timer takes the model's clock tree path out of its arcs.
# The late model serves max analysis and the early model min analysis, as a
# chip reads them.
set model [need_file [input MODEL $views/${design}_$corner.lib] "timing model"]
set early [need_file [input EARLY $views/${design}_${corner}_early.lib] "early timing model"]
read_liberty -max $model
read_liberty -min $early
if {[get_lib_cells -quiet */$design] eq ""} {
  give_up "$model defines no cell $design"
}
set declarations {}
set connections {}
set handle [open $netlist]
set text [read $handle]
close $handle
set header [string first "module $design " $text]
if {$header < 0} {
  give_up "$netlist has no module $design"
}
foreach line [split [string range $text [string first ";" $text $header]+1 end] "\n"] {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
}
set wrapper $report/wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module model_check ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design u_model ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
if {![link_design model_check]} {
  give_up "the wrapper of $model did not link"
}

foreach clock $clocks {
  lassign $clock name period source
  create_clock -name $name -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
dict for {name entry} $ports {
  lassign $entry direction clock load
  set port [get_ports $name]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
    set_load $load $port
  }
}

# COMPARISON
set rows {}
set failures {}
set worst {}
set counts {}
dict for {name entry} $ports {
  set model_figures [port_figures [get_ports $name]]
  dict unset model_figures clock
  foreach figure [lsort -unique [concat [dict keys [dict get $flat $name]] [dict keys $model_figures]]] {
    if {![dict exists $flat $name $figure]} {
      lappend failures "$name $figure: none in the flat design, [dict get $model_figures $figure] ps through the model"
      continue
    }
    set value [dict get $flat $name $figure]
    if {![dict exists $model_figures $figure]} {
      lappend failures "$name $figure: flat $value ps, none through the model"
      lappend rows [format "%-20s %-8s %10s %10s %8s" $name $figure $value - -]
      continue
    }
    set other [dict get $model_figures $figure]
    set difference [expr {$other - $value}]
    lappend rows [format "%-20s %-8s %10.1f %10.1f %8.1f" $name $figure $value $other $difference]
    if {![dict exists $worst $figure] || abs($difference) > abs([lindex [dict get $worst $figure] 1])} {
      dict set worst $figure [list $name $difference]
    }
    dict incr counts $figure
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: flat %.1f ps, model %.1f ps, %+.1f ps" $name $figure $value $other $difference]
    }
  }
}

# Ports that the flat side leaves without a clock must stay so in the model.
dict for {name reason} $skipped {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    lappend failures "$name: no such port in the wrapper"
  } elseif {$reason eq "unclocked" && [dict size [port_figures $port]]} {
    lappend failures "$name: unclocked in the flat design, clocked through the model"
  }
}

set handle [open $report/model_check_$corner.rpt w]
puts $handle [format "%-20s %-8s %10s %10s %8s" port figure flat model model-flat]
puts $handle [join $rows "\n"]
close $handle

# VERDICT
set title "$design [string toupper $corner]"
foreach failure [lrange $failures 0 19] {
  puts "model_check: FAIL $title $failure"
}
foreach figure {setup hold latest earliest} {
  if {[dict exists $worst $figure]} {
    lassign [dict get $worst $figure] name difference
    puts [format "model_check: %s %s: %d ports, worst difference %+.1f ps on %s" \
      $title $figure [dict get $counts $figure] $difference $name]
  }
}
set asynchronous [dict keys [dict filter $skipped value asynchronous]]
set unclocked [dict keys [dict filter $skipped value unclocked]]
set line [format "%s %s: %d ports within %.1f ps of the flat design, %d figures over; not timed: %d asynchronous inputs (%s), %d unclocked ports; figures in %s" \
  [expr {[llength $failures] ? "FAIL" : "PASS"}] $title [expr {[dict size $ports] - [llength [lsort -unique [lmap failure $failures {lindex $failure 0}]]]}] \
  $tolerance [llength $failures] [llength $asynchronous] [join $asynchronous " "] [llength $unclocked] \
  $report/model_check_$corner.rpt]
puts "model_check: $line"
exit [expr {[llength $failures] ? 1 : 0}]
