# TAPS AND LANES ON EXTRACTED WIRES
# The top's tree stage matches its taps on placement estimates, and the
# lanes are matched again on the global route. Extraction of the routed
# database then found the tree's runs faster than either estimate, and by
# different amounts by tap: 23 to 45 ps at SS against the global route, the
# most on the spurs that hang on the first level, the least on the centre
# spur (run T13, flow/extract.tcl against flow/lanes_route.tcl's estimate).
# The taps' means then spread over 44 ps at SS, and the registers' arrivals
# over 65.9 ps against the plan's 58.8. The ECO stage reads that extraction,
# so it matches the taps and the lanes again on it: an early tap gets delay
# buffers ahead of its buffer, and a lane left early against the top's
# registers that face it gets them in its own feed. A new buffer's own nets
# have no extracted wires until the next extraction; it stands by the pin
# that it drives, so those wires are short.

# The tree stage names each tap's buffer after its place in the H-tree
# (top_clock_hwew) or on a spur (top_clock_hw_spur_mid).
proc top_tap_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^top_clock_(h[we][we][we]|(h[we]_)?spur_(mid|top))$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Clock pins of the registers below a net, through buffers and clock gates,
# but not into a lane.
proc tap_registers {net} {
  global register_masters
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match $register_masters [$master getName]]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {![$master isBlock]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[tap_registers [$output getNet]]
      }
    }
  }
  return $found
}

# Mean arrival over the pins, at one corner or over SS and FF, in ps.
proc pins_mean_arrival {pins {corners {ss ff}}} {
  set values {}
  foreach pin $pins {
    foreach corner $corners {
      lappend values [pin_arrival $pin $corner]
    }
  }
  if {![llength $values]} {
    error "taps: no register to take a mean over"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A delay buffer by the pin, between the pin and the net that drove it.
proc eco_delay_buffer {pin_name master name} {
  global block
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  lassign [sta::sta_to_db_pin [sta::find_pin $pin_name]] iterm
  lassign [iterm_centre $iterm] x y
  set made [insert_buffer -buffer_cell $master -net $net -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_clk]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} {
    error "taps: insert_buffer made no $name ($made)"
  }
  [[$buffer getFirstOutput] getNet] setSigType CLOCK
  return $buffer
}

# Tap buffer names in, report lines out.
proc tap_lines {taps label} {
  global block
  set lines {}
  foreach tap $taps {
    set pins [tap_registers [[[$block findInst $tap] getFirstOutput] getNet]]
    lappend lines [format "%s tap %s: %d registers, %.1f ps SS, %.1f ps FF" $label $tap \
      [llength $pins] [pins_mean_arrival $pins ss] [pins_mean_arrival $pins ff]]
  }
  return $lines
}

# Insertion ahead of a pin edits nets whose extracted wires the timer then
# loses, and matching on arrivals read after each edit ran away in a trial on
# run T13's routed database: the taps came out 50 ps later each, with 60
# buffers. So every error is read once, on the extraction alone, before any
# edit, and only the delay of the new buffers themselves is read after: the
# arrival at the pin they feed less that at the first one's input, whose
# wires are all new and short.
proc mean_ss_ff {pin} {
  return [expr {([pin_arrival $pin ss] + [pin_arrival $pin ff]) / 2.0}]
}

# Delay buffers ahead of the pin until they add the delay asked for, to
# within half the tolerance. Returns the delay that they add.
proc pad_pin {pin master prefix delay tolerance} {
  set added 0.0
  set first ""
  for {set count 1} {$count <= 8 && $delay - $added > $tolerance / 2.0} {incr count} {
    set buffer [eco_delay_buffer $pin $master $prefix$count]
    if {$first eq ""} {
      set first [$buffer getName]/A
    }
    set added [expr {[mean_ss_ff $pin] - [mean_ss_ff $first]}]
  }
  return $added
}

# Taps that hold registers, with their registers' clock pins.
proc tap_pins {} {
  set pins {}
  foreach tap [top_tap_buffers] {
    set below [tap_registers [[$tap getFirstOutput] getNet]]
    if {[llength $below]} {
      dict set pins [$tap getName] $below
    }
  }
  if {![dict size $pins]} {
    error "taps: no tap of the tree holds a register"
  }
  return $pins
}

# Taps more than the tolerance early against the latest, on the mean of SS
# and FF as the tree stage matches them, get delay buffers ahead of their
# buffer; each lane early against the top's registers facing it, after the
# taps' new delay, gets them in its own feed. Returns the report lines.
proc match_clock_extracted {} {
  global tap_tolerance tap_delay_buffer block_masters clock_port lane_tolerance lane_delay_buffer
  set pins [tap_pins]
  set lane_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      lappend lane_pins [$inst findITerm $clock_port]
    }
  }
  set facing [facing_registers $lane_pins]
  set lines [list "extracted, before the ECO:" {*}[tap_lines [dict keys $pins] before] {*}[lane_report $lane_pins $facing]]

  # Every error from the extraction, before any edit
  set arrivals [dict map {tap below} $pins {pins_mean_arrival $below}]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set lane_errors {}
  foreach iterm $lane_pins {
    dict set lane_errors [[$iterm getInst] getName] [lane_error $iterm $facing]
  }
  set tap_of {}
  dict for {tap below} $pins {
    foreach pin $below {
      dict set tap_of [get_full_name [sta::find_pin $pin]] $tap
    }
  }

  set shifts {}
  set count 0
  dict for {tap arrival} $arrivals {
    set shift 0.0
    if {$arrival < $latest - $tap_tolerance / 2.0} {
      set shift [pad_pin $tap/A $tap_delay_buffer ${tap}_eco_pad [expr {$latest - $arrival}] $tap_tolerance]
      incr count [llength [get_cells -quiet ${tap}_eco_pad*]]
    }
    dict set shifts $tap $shift
    lappend lines [format "tap %s: %.1f ps early, %.1f ps added" $tap [expr {$latest - $arrival}] $shift]
  }
  lappend lines "$count delay buffers ahead of the taps"

  foreach iterm $lane_pins {
    set lane [[$iterm getInst] getName]
    set moved {}
    foreach pin [dict get $facing [$iterm getInst]] {
      set name [get_full_name [sta::find_pin $pin]]
      if {[dict exists $tap_of $name]} {
        lappend moved [dict get $shifts [dict get $tap_of $name]]
      } else {
        lappend moved 0.0
      }
    }
    set error [expr {[dict get $lane_errors $lane] - [tcl::mathop::+ {*}$moved] / [llength $moved]}]
    set feed [[[$iterm getNet] getFirstOutput] getInst]
    set added 0.0
    if {$error < -$lane_tolerance / 2.0} {
      set added [pad_pin [$feed getName]/A $lane_delay_buffer ${lane}_clock_eco_pad [expr {-$error}] $lane_tolerance]
    }
    lappend lines [format "%s: %+.1f ps against its facing registers after the taps' delay, %.1f ps added" $lane $error $added]
  }
  return $lines
}

proc clock_report_extracted {} {
  global block_masters clock_port
  set lane_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      lappend lane_pins [$inst findITerm $clock_port]
    }
  }
  return [list {*}[tap_lines [dict keys [tap_pins]] extracted] {*}[lane_report $lane_pins [facing_registers $lane_pins]]]
}
