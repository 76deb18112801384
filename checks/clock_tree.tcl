# Usage: DB=build/LEVEL/final.odb [SPEF_SS=.. SPEF_FF=..] [LANE_CLOCK=..] REPORT=..
#        openroad -no_init -exit -threads 2 checks/clock_tree.tcl

# LIMITS
# A path between the levels is launched and captured through two clock paths
# that share the tree from the port down to the last buffer that the lane and
# the top registers facing it have in common. Common path pessimism removal
# cancels the derates there, and below it the 5% early and late derates cost
# about a tenth of the two branches' delay in hold slack. At 210 ps at FF that
# is about 21 ps, which is all that the top's 30 to 40 ps clock-to-output
# leaves after the 8 ps hold uncertainty. The same tree is about 1.65 times
# slower at SS. The limit therefore holds the lane's whole tree and, at the
# top, each lane's and its facing registers' branches below their common
# buffer. The top's insertion from the port is reported for the chip's tree.
set insertion_limit {ss 350.0 ff 210.0}

# Skew is held to 5% of the 1,176 ps period, the share that the plan allows
# between placed and signed-off timing.
set skew_limit {ss 58.8 ff 58.8}

# Each level's port budgets assume that the other side switches at its own
# mean clock arrival. The top's lane-facing registers must therefore be
# clocked at the lanes' registers' arrival, within 20 ps, which is about what
# 30 ps of clock-to-output at FF leaves after the 8 ps hold uncertainty.
set boundary_limit 20.0

set corners {ss ff}
set failures 0
set lines {}

proc verdict {passed name figure limit} {
  global failures lines
  if {!$passed} {
    incr failures
  }
  set line [format "clock_tree: %s %s: %s (%s)" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  puts $line
  lappend lines $line
}

proc give_up {message} {
  puts "clock_tree: FAIL $message"
  exit 1
}

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DATABASE AND LIBRARIES
set db [input DB]
set platform [input PLATFORM build/platform/platform.tcl]
foreach file [list $db $platform] {
  if {$file eq "" || ![file isfile $file]} {
    give_up "input '$file' is missing"
  }
}
source $platform
read_db $db
set block [ord::get_db_block]
set design [$block getName]
set report [input REPORT build/checks/clock_$design.txt]

# A database from before the tree has its registers on the port's own net.
set port_net [[$block findBTerm clk] getNet]
set on_port 0
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    incr on_port
  }
}
if {$on_port > 0} {
  give_up "$design has no clock tree: $on_port registers hang on the clock port's net"
}

set block_libs {}
if {$design eq "cve_top"} {
  set views [input LANE_VIEWS build/cve_lane/views]
  foreach corner $corners {
    dict set block_libs $corner $views/cve_lane_$corner.lib
  }
}

# The kit's Liberty has harmless timing groups on output pins, and the SRAMs'
# typical view stands in at both corners.
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $cell_libs($corner) $macro_libs [expr {[dict exists $block_libs $corner] ? [dict get $block_libs $corner] : ""}]] {
    if {![file isfile $lib]} {
      give_up "Liberty $lib is missing"
    }
    read_liberty -corner $corner $lib
  }
}

# CONSTRAINTS
# The lane's clock pin is driven by a buffer of the top, so the lane is
# measured without its outside driver, as its timing views are.
set ::clock_tree_built 1
if {$design eq "cve_lane"} {
  set ::writing_views 1
}
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
set spef_ss [input SPEF_SS]
set spef_ff [input SPEF_FF]
if {$spef_ss ne "" || $spef_ff ne ""} {
  foreach corner $corners spef [list $spef_ss $spef_ff] {
    if {![file isfile $spef]} {
      give_up "parasitics '$spef' for $corner are missing"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} else {
  # Estimates for a database before routing. The tree is routed on M4 and
  # M5, so its wires take M5's RC and not the platform's 51 ohm/um.
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_tree: $design from $db, parasitics $parasitics"

# REGISTERS
# Mean of early and late arrival at every register's clock pin, as the port
# budgets count it. SRAMs and lanes are left out, and so are clock gates.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $arrivals clk]} {
  give_up "clk reaches no register of $design"
}
set times {}
dict for {pin by_corner} [dict get $arrivals clk] {
  dict for {corner time} $by_corner {
    dict lappend times $corner [sta::time_sta_ui $time]
  }
}

set figures {}
foreach corner $corners {
  if {![dict exists $times $corner]} {
    give_up "no clock arrival at $corner"
  }
  set values [dict get $times $corner]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set least [tcl::mathfunc::min {*}$values]
  set greatest [tcl::mathfunc::max {*}$values]
  set skew [expr {$greatest - $least}]
  dict set figures $corner $mean
  set insertion_line [format "mean %.1f ps from the clock port over %d registers, %.1f to %.1f ps" $mean [llength $values] $least $greatest]
  if {$design eq "cve_lane"} {
    verdict [expr {$mean <= [dict get $insertion_limit $corner]}] "$design insertion delay [string toupper $corner]" \
      $insertion_line [format "at most %.0f ps" [dict get $insertion_limit $corner]]
  } else {
    set line [format "clock_tree: INFO %s insertion delay %s: %s" $design [string toupper $corner] $insertion_line]
    puts $line
    lappend lines $line
  }
  verdict [expr {$skew <= [dict get $skew_limit $corner]}] "$design skew [string toupper $corner]" \
    [format "%.1f ps" $skew] [format "at most %.1f ps" [dict get $skew_limit $corner]]
}

# LANE-FACING REGISTERS
# Registers of the top that launch into a lane's inputs or capture its
# outputs. A lane's registers see the clock at its pin's arrival plus the
# lane's own insertion delay, which the lane's run of this script measured.
if {$design eq "cve_top"} {
  set lane_clock [input LANE_CLOCK build/checks/clock_cve_lane.txt]
  if {![file isfile $lane_clock]} {
    give_up "the lane's clock report $lane_clock is missing"
  }
  set lane_insertion {}
  foreach line [split [read [open $lane_clock]] "\n"] {
    if {[regexp {^insertion (\S+) ([-0-9.]+)$} $line -> corner value]} {
      dict set lane_insertion $corner $value
    }
  }
  foreach corner $corners {
    if {![dict exists $lane_insertion $corner]} {
      give_up "$lane_clock gives no lane insertion delay at $corner"
    }
  }

  # Nets from a clock pin up to the port, through buffers and clock gates
  proc clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      lappend chain $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    return $chain
  }

  proc db_iterm {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm eq "" || $iterm eq "NULL"} {
      give_up "no database pin for [get_full_name $pin]"
    }
    return $iterm
  }

  set register_clocks {}
  foreach pin [dict keys [dict get $arrivals clk]] {
    dict set register_clocks [get_full_name $pin] 1
  }
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set cell [get_cells -quiet $lane]
    if {$cell eq ""} {
      give_up "no lane instance $lane"
    }
    set facing {}
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
      if {[dict exists $register_clocks [get_full_name $pin]]} {
        dict set facing [get_full_name $pin] $pin
      }
    }
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
        if {[dict exists $register_clocks [get_full_name $clock_pin]]} {
          dict set facing [get_full_name $clock_pin] $clock_pin
        }
      }
    }
    if {![dict size $facing]} {
      give_up "no register of the top faces $lane"
    }
    set lane_pin [sta::find_pin $lane/clk]
    if {$lane_pin eq "NULL"} {
      give_up "$lane has no clk pin"
    }
    set pin_times [::clock_arrival::at_vertex [lindex [$lane_pin vertices] 0] rise 1]

    # The deepest net on the lane's clock path that every facing register's
    # clock path also takes
    set shared [clock_chain [db_iterm $lane_pin]]
    dict for {name pin} $facing {
      set chain [clock_chain [db_iterm $pin]]
      set shared [lmap net $shared {if {$net ni $chain} continue; set net}]
    }
    if {![llength $shared]} {
      give_up "$lane and the top registers facing it share no clock net"
    }
    set common [[[lindex $shared 0] getFirstOutput] getInst]
    set common_pin [sta::find_pin [$common getName]/[[[[lindex $shared 0] getFirstOutput] getMTerm] getName]]
    set common_times [::clock_arrival::at_vertex [lindex [$common_pin vertices] 0] rise 1]
    foreach corner $corners {
      set values {}
      dict for {name pin} $facing {
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $at clk $corner]} {
          lappend values [sta::time_sta_ui [dict get $at clk $corner]]
        }
      }
      if {![llength $values] || ![dict exists $pin_times clk $corner]} {
        give_up "no clock arrival at $lane or its registers at $corner"
      }
      set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set pin_arrival [sta::time_sta_ui [dict get $pin_times clk $corner]]
      set lane_arrival [expr {$pin_arrival + [dict get $lane_insertion $corner]}]
      set difference [expr {$lane_arrival - $top_mean}]
      verdict [expr {abs($difference) <= $boundary_limit}] "$lane clocked against the top [string toupper $corner]" \
        [format "lane registers %.1f ps (pin %.1f + insertion %.1f), %d top registers facing it %.1f ps (%.1f to %.1f), lane minus top %+.1f ps" \
          $lane_arrival $pin_arrival [dict get $lane_insertion $corner] [llength $values] $top_mean \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $difference] \
        [format "within %.0f ps" $boundary_limit]

      if {![dict exists $common_times clk $corner]} {
        give_up "no clock arrival at [$common getName] at $corner"
      }
      set common_arrival [sta::time_sta_ui [dict get $common_times clk $corner]]
      set below [expr {max($lane_arrival, $top_mean) - $common_arrival}]
      verdict [expr {$below <= [dict get $insertion_limit $corner]}] "$lane insertion below the shared clock [string toupper $corner]" \
        [format "%.1f ps below %s at %.1f ps (lane registers %.1f, facing top registers %.1f)" \
          $below [$common getName] $common_arrival $lane_arrival $top_mean] \
        [format "at most %.0f ps" [dict get $insertion_limit $corner]]
    }
  }
}

# REPORT
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "design $design"
puts $handle "database $db"
puts $handle "parasitics $parasitics"
foreach corner $corners {
  puts $handle [format "insertion %s %.1f" $corner [dict get $figures $corner]]
}
puts $handle [join $lines "\n"]
close $handle

puts [format "clock_tree: %s, %d missed" [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
