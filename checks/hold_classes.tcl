# Usage: LEVEL=cve_lane|cve_top|flat CORNER=ss|ff MODE=func|shift TOP_NETLIST=.. LANE_NETLIST=..
#        TOP_SPEF=.. LANE_SPEF=.. LANE_VIEWS=.. REPORT=file sta -no_init -exit checks/hold_classes.tcl

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "hold_classes: FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    give_up "$what '$path' is missing"
  }
  return $path
}

# INPUTS
set level [input LEVEL]
if {$level ni {cve_lane cve_top flat}} {
  give_up "LEVEL is '$level'"
}
set corner [input CORNER]
if {$corner ni {ss ff}} {
  give_up "CORNER is '$corner', not ss or ff"
}
set mode [input MODE func]
if {$mode ni {func shift}} {
  give_up "MODE is '$mode', not func or shift"
}
set report [input REPORT]
if {$report eq ""} {
  give_up "REPORT is not set"
}
set platform [need_file [input PLATFORM build/platform/platform.tcl] "platform set-up"]
set design [expr {$level eq "cve_lane" ? "cve_lane" : "cve_top"}]
set sdc [need_file constraints/$design.$mode.sdc "constraints"]

# LIBRARIES
source $platform
source flow/hold_classes.tcl
suppress_msg 1212
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty [need_file $lib "Liberty"]
}
if {$level eq "cve_top"} {
  read_liberty [need_file [input LANE_VIEWS]/cve_lane_$corner.lib "lane timing view"]
}

# NETLISTS AND PARASITICS
# Each lane's SPEF names nets from the lane's own top, so in the flat design
# it is read under each instance's path.
if {$level ne "cve_top"} {
  read_verilog [need_file [input LANE_NETLIST] "lane netlist"]
}
if {$level ne "cve_lane"} {
  read_verilog [need_file [input TOP_NETLIST] "top netlist"]
}
set options [expr {$level eq "flat" ? "-no_black_boxes" : ""}]
if {![link_design {*}$options $design]} {
  give_up "$design did not link"
}
if {$level eq "cve_lane"} {
  read_spef [need_file [input LANE_SPEF] "lane parasitics"]
} else {
  read_spef [need_file [input TOP_SPEF] "top parasitics"]
}
if {$level eq "flat"} {
  set lane_spef [need_file [input LANE_SPEF] "lane parasitics"]
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $lane_spef
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
}

# SLACK BY ENDPOINT
# Endpoints within 60 ps of a miss, each with its class and hold slack
set classes [hold_endpoint_classes]
set scene [lindex [sta::scenes] 0]
set handle [open $report w]
set written 0
set by_class [dict create]
dict for {pin class} $classes {
  dict lappend by_class $class $pin
}
dict for {class names} $by_class {
  set ends [concat [get_pins -quiet $names] [get_ports -quiet $names]]
  puts "hold_classes: $class [llength $ends] endpoints"
  foreach path_end [find_timing_paths -path_delay min -to $ends -scenes $scene \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 60] {
    puts $handle [format "%s %s %.2f" [get_full_name [$path_end pin]] $class [sta::time_sta_ui [$path_end slack]]]
    incr written
  }
}
dict for {class count} [hold_cell_classes $classes] {
  puts $handle [format "cells %s %d" $class $count]
}
close $handle
puts "hold_classes: $level $mode $corner: $written endpoints within 60 ps, [dict size $classes] sorted"
