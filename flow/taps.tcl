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
# buffers ahead of its buffer, and each lane's feed is chosen against the
# plan's limits (below). A new buffer's own nets have no extracted wires
# until the next extraction; it stands by the pin that it drives, so those
# wires are short.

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

# Delay buffers ahead of the pin until they add the delay asked for, on the
# mean of SS and FF, to within half the tolerance. Returns the delay that
# they add at SS and at FF.
proc pad_pin {pin master prefix delay tolerance} {
  set added {ss 0.0 ff 0.0}
  set first ""
  for {set count 1} {$count <= 8 && $delay - ([dict get $added ss] + [dict get $added ff]) / 2.0 > $tolerance / 2.0} {incr count} {
    set buffer [eco_delay_buffer $pin $master $prefix$count]
    if {$first eq ""} {
      set first [$buffer getName]/A
    }
    foreach corner {ss ff} {
      dict set added $corner [expr {[pin_arrival $pin $corner] - [pin_arrival $first $corner]}]
    }
  }
  return $added
}

# The delay buffers that earlier stages put in a lane's feed, nearest the
# lane's own buffer first.
proc lane_feed_pads {lane feed} {
  set pads {}
  set inst $feed
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match ${lane}_clock_* [$inst getName]]} break
    lappend pads $inst
  }
  return $pads
}

# The delay that a buffer in a feed adds: the arrival at the pin that it
# drives less that at its input, at SS and FF.
proc pad_delay {inst} {
  set next ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      set next [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      break
    }
  }
  if {$next eq ""} {
    error "taps: [$inst getName] drives nothing"
  }
  set delay {}
  foreach corner {ss ff} {
    dict set delay $corner [expr {[pin_arrival $next $corner] - [pin_arrival [$inst getName]/A $corner]}]
  }
  return $delay
}

# A delay buffer leaves the feed: its loads go back to its input net, whose
# wires are routed again.
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  remove_pad [$inst getName]
  lappend ::eco_reroute_nets $input
}

proc pad_delay_negated {inst} {
  return [dict map {corner value} [pad_delay $inst] {expr {-$value}}]
}

# The change of arrival at the pin when cells take other masters ({cell
# master ...}), at SS and FF; the cells keep their own masters.
proc swaps_delay {swaps pin} {
  set before [dict create ss [pin_arrival $pin ss] ff [pin_arrival $pin ff]]
  set originals {}
  foreach {inst master} $swaps {
    lappend originals $inst [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  set delta [dict map {corner value} $before {expr {[pin_arrival $pin $corner] - $value}}]
  foreach {inst master} $originals {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  return $delta
}

# The nets on a clock pin's path up to the root, deepest first, through
# buffers and clock gates, as the project's clock check walks them. The check
# keeps its own copy, so that it does not rest on the flow that it judges.
proc clock_chain_up {iterm} {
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

# Arrival at SS and FF at the output that drives the deepest clock net which
# the lane's pin and every one of its facing registers share.
proc shared_clock_arrival {iterm facing_pins} {
  set shared [clock_chain_up $iterm]
  foreach pin $facing_pins {
    lassign [sta::sta_to_db_pin [sta::find_pin $pin]] register
    set chain [clock_chain_up $register]
    set shared [lmap net $shared {if {$net ni $chain} continue; set net}]
  }
  if {![llength $shared]} {
    error "taps: [[$iterm getInst] getName] and its facing registers share no clock net"
  }
  set driver [[lindex $shared 0] getFirstOutput]
  if {$driver eq "NULL"} {
    error "taps: the clock net that [[$iterm getInst] getName] shares has no driver"
  }
  set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
  return [dict create ss [pin_arrival $pin ss] ff [pin_arrival $pin ff]]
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
  global lane_buffer_sizes lane_pad_sizes lane_insertion_limit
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
  set differences_before {}
  foreach iterm $lane_pins {
    dict set differences_before [[$iterm getInst] getName] [lane_differences $iterm $facing]
  }
  set lane_before {}
  foreach iterm $lane_pins {
    set lane [[$iterm getInst] getName]
    set pin $lane/[[$iterm getMTerm] getName]
    dict set lane_before $lane registers ss [expr {[pin_arrival $pin ss] + [lane_insertion ss]}]
    dict set lane_before $lane registers ff [expr {[pin_arrival $pin ff] + [lane_insertion ff]}]
    dict set lane_before $lane shared [shared_clock_arrival $iterm [dict get $facing [$iterm getInst]]]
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
    set shift {ss 0.0 ff 0.0}
    if {$arrival < $latest - $tap_tolerance / 2.0} {
      set shift [pad_pin $tap/A $tap_delay_buffer ${tap}_eco_pad [expr {$latest - $arrival}] $tap_tolerance]
      incr count [llength [get_cells -quiet ${tap}_eco_pad*]]
    }
    dict set shifts $tap $shift
    lappend lines [format "tap %s: %.1f ps early, %.1f ps SS and %.1f ps FF added" $tap [expr {$latest - $arrival}] \
      [dict get $shift ss] [dict get $shift ff]]
  }
  lappend lines "$count delay buffers ahead of the taps"

  # One delay buffer's own delay, from a tap that took one
  set typical_pad ""
  dict for {tap shift} $shifts {
    if {[llength [get_cells -quiet ${tap}_eco_pad*]] == 1} {
      set typical_pad $shift
      break
    }
  }

  # LANES
  # Each lane's feed is chosen among its present state, the nearest delay
  # buffer of its feed taken out, one delay buffer more, and other sizes of
  # its own clock buffer and of the nearest delay buffer. Every choice is
  # judged on the extraction by the plan's limits: the lane within the
  # tolerance of the top registers facing it at SS and FF, and the lane and
  # those registers within the insertion limit below the clock net that they
  # share. The choice whose smallest margin is largest is taken. Matched on
  # the mean of SS and FF, lanes 2 and 3 of release 1.0 stood 12.0 and
  # 13.4 ps late at FF, 2.6 and 4.0 ps over that limit (run T15); the lanes'
  # own tree is slower against the top's at FF than at SS, and one delay
  # buffer and its wire (about 36 ps at SS and 20 ps at FF in T16) is too
  # coarse to hold both corners, so the sizes serve as the finer step.
  foreach iterm $lane_pins {
    set lane [[$iterm getInst] getName]
    set differences [dict get $differences_before $lane]
    set error {}
    foreach corner {ss ff} {
      set moved {}
      foreach pin [dict get $facing [$iterm getInst]] {
        set name [get_full_name [sta::find_pin $pin]]
        if {[dict exists $tap_of $name]} {
          lappend moved [dict get $shifts [dict get $tap_of $name] $corner]
        } else {
          lappend moved 0.0
        }
      }
      dict set error $corner [expr {[dict get $differences $corner] - [tcl::mathop::+ {*}$moved] / [llength $moved]}]
    }
    set feed [[[$iterm getNet] getFirstOutput] getInst]
    set pads [lane_feed_pads $lane $feed]
    set lane_regs [dict get $lane_before $lane registers]
    set shared [dict get $lane_before $lane shared]

    # Changes and their delay at SS and FF
    set options [list [list "as it is" {} {ss 0.0 ff 0.0}]]
    if {[llength $pads]} {
      lappend options [list "nearest delay buffer out" [list remove [lindex $pads 0]] [pad_delay_negated [lindex $pads 0]]]
    }
    if {$typical_pad ne ""} {
      lappend options [list "one delay buffer more" [list add] $typical_pad]
    }
    # Sizes of the lane's buffer and of the nearest delay buffer, each
    # combination read on the extraction with both cells swapped
    set pin $lane/[[$iterm getMTerm] getName]
    set pad_sizes [expr {[llength $pads] ? $lane_pad_sizes : [list ""]}]
    foreach buffer_master $lane_buffer_sizes {
      foreach pad_master $pad_sizes {
        set swaps [list $feed $buffer_master]
        if {$pad_master ne ""} {
          lappend swaps [lindex $pads 0] $pad_master
        }
        set label "lane buffer $buffer_master[expr {$pad_master ne "" ? ", delay buffer $pad_master" : ""}]"
        lappend options [list $label [list swap $swaps] [swaps_delay $swaps $pin]]
      }
    }

    set best ""
    foreach option $options {
      lassign $option label actions delta
      set margins {}
      foreach corner {ss ff} {
        set lane_after [expr {[dict get $lane_regs $corner] + [dict get $delta $corner]}]
        set facing_after [expr {[dict get $lane_regs $corner] - [dict get $error $corner]}]
        set error_after [expr {[dict get $error $corner] + [dict get $delta $corner]}]
        set below [expr {max($lane_after, $facing_after) - [dict get $shared $corner]}]
        lappend margins [expr {$lane_tolerance - abs($error_after)}] [expr {[dict get $lane_insertion_limit $corner] - $below}]
      }
      set margin [tcl::mathfunc::min {*}$margins]
      lappend lines [format "%s: %s: %+.1f ps SS, %+.1f ps FF against its facing registers, smallest margin %.1f ps" $lane $label \
        [expr {[dict get $error ss] + [dict get $delta ss]}] [expr {[dict get $error ff] + [dict get $delta ff]}] $margin]
      if {$best eq "" || $margin > [lindex $best 0] + 0.5} {
        set best [list $margin $label $actions]
      }
    }
    lassign $best margin label actions
    foreach {action argument} [concat $actions {}] {
      switch $action {
        remove {remove_delay_buffer $argument}
        swap {
          foreach {inst master} $argument {
            $inst swapMaster [[ord::get_db] findMaster $master]
          }
        }
        add {pad_pin [$feed getName]/A $lane_delay_buffer ${lane}_clock_eco_pad 1.0 0.0}
      }
    }
    lappend lines [format "%s: taken: %s" $lane $label]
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
