source flow/common.tcl
source flow/clock.tcl
source flow/lanes.tcl

read_stage $out/6_place.odb {ss ff}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round($row_height * $dbu)}]

# CLOCK WIRES
set_routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer placed at x, y in um, driven by input, on a new clock net.
proc tree_buffer {master name x y input} {
  set net [new_clock_net ${name}_clk]
  new_buffer $master $name [microns $x] [microns $y] $input $net
  return $net
}

# Repeaters every tree_segment um on the straight run from one point to
# another, then a buffer at the end. Returns the end buffer's net.
proc tree_run {master name from_x from_y to_x to_y input} {
  global tree_segment
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $tree_segment)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / double($steps)}]
    set label [expr {$step == $steps ? $name : "${name}_repeater$step"}]
    set net [tree_buffer $master $label $x $y $net]
  }
  return $net
}

# MACRO CLOCK PINS
# SRAMs and lanes leave the clock net while the tree is built. The SRAMs go
# on the register tree's leaves after it, and the lanes on the H-tree.
set clock_net [$block findNet $clock_port]
set sram_pins {}
set lane_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] in $block_masters} {
    lappend lane_pins $iterm
  } else {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $sram_pins $lane_pins] {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM and [llength $lane_pins] lane clock pins off the tree"

# H-TREE
# The registers spread over the south strip, the centre channel and the
# result strip, 430 um wide, and the clock enters at the middle of the south
# edge. A short trunk runs from the port up to the middle of the south strip,
# and an H-tree of three levels spreads from there along the strip. Its second level falls under
# the four lanes' clock pins, and its third gives eight taps. A spur runs up
# each channel between the lanes to the result strip, the centre one from the
# trunk and the other two from the first level. Every branch of one level has the
# same length and buffers, so the taps see the clock together at every
# corner, and the tree's own builder only adds the short trees below them.
# The lanes hang on the first level.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set width [expr {$core_right - $core_left}]
set middle [expr {$core_left + $width / 2.0}]
set spine_y [expr {$core_bottom + $south_strip / 2.0}]

set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x [expr {min([ord::dbu_to_microns [$port_box xMin]], $core_right - 2.0)}]
set port_y [expr {max([ord::dbu_to_microns [$port_box yMin]], $core_bottom)}]

# With the port under the strip's middle, the root buffer stands on the
# spine and drives the first level itself. A trunk buffer there cost one
# stage, 29 ps at SS (run T10).
set trunk [expr {abs($middle - $port_x) + abs($spine_y - $port_y)}]
if {$trunk <= $tree_segment / 2.0} {
  set root_net [tree_buffer $tree_root_buffer top_clock_root $middle $spine_y $clock_net]
  set centre_net $root_net
} else {
  set root_net [tree_buffer $tree_root_buffer top_clock_root $port_x $port_y $clock_net]
  set centre_net [tree_run $tree_trunk_buffer top_clock_centre $port_x $port_y $middle $spine_y $root_net]
}

set taps {}
set level1 {}
set level2 {}
set spurs [list [list $middle $centre_net top_clock_spur]]
foreach side {-1 1} {
  set x1 [expr {$middle + $side * $width / 4.0}]
  set name1 top_clock_h[expr {$side < 0 ? "w" : "e"}]
  set net1 [tree_run $tree_buffer $name1 $middle $spine_y $x1 $spine_y $centre_net]
  lappend level1 [list $x1 $net1]
  lappend spurs [list $x1 $net1 ${name1}_spur]
  foreach side2 {-1 1} {
    set x2 [expr {$x1 + $side2 * $width / 8.0}]
    set name2 ${name1}[expr {$side2 < 0 ? "w" : "e"}]
    set net2 [tree_run $tree_buffer $name2 $x1 $spine_y $x2 $spine_y $net1]
    lappend level2 [list $x2 $net2]
    foreach side3 {-1 1} {
      set x3 [expr {$x2 + $side3 * $width / 16.0}]
      set name3 ${name2}[expr {$side3 < 0 ? "w" : "e"}]
      set net3 [tree_run $tree_buffer $name3 $x2 $spine_y $x3 $spine_y $net2]
      lappend taps [list $x3 $spine_y $net3]
    }
  }
}

# A spur's taps sit at the middle of the lanes' height and in the result
# strip.
set lane_mid_y [expr {$core_bottom + $south_strip + ($core_top - $core_bottom - $south_strip) / 2.0}]
set result_y [expr {$core_top - $result_strip / 2.0}]
foreach spur $spurs {
  lassign $spur x input name
  set spur_net [tree_run $tree_buffer $name $x $spine_y $x $lane_mid_y $input]
  set spur_mid [tree_buffer $tree_buffer ${name}_mid $x $lane_mid_y $spur_net]
  lappend taps [list $x $lane_mid_y $spur_mid]
  set spur_top [tree_run $tree_buffer ${name}_top $x $lane_mid_y $x $result_y $spur_net]
  lappend taps [list $x $result_y $spur_top]
}

# SINKS ON THE TAPS
# Every register and clock gate still on the port's net goes to its nearest
# tap.
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match top_clock_* [$inst getName]]} continue
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance inf
  foreach tap $taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs([microns $tap_x] - $x) + abs([microns $tap_y] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
}

# A tap that took no sink is taken out again. Left in, it drove nothing, and
# the matching below, which finds no register under it, put 24 delay buffers
# ahead of it (run T13, the east spur's middle tap).
set kept {}
foreach tap $taps {
  set net [lindex $tap 2]
  if {[llength [$net getITerms]] > 1} {
    lappend kept $tap
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  puts "cts: tap [$driver getName] took no sink and is removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set taps $kept
set tap_nets [lmap tap $taps {lindex $tap 2}]
puts "cts: [llength $tap_nets] taps take $moved sinks"

# CLOCK GATES COPIED BY TAP
# One gate's registers can spread along the whole strip, such as the source
# port's beat registers over the source pins, and the gate's own tree then
# spread them by 65 ps at SS (run T11). A gate on a tap is therefore copied
# for every other tap nearest to at least gate_split_minimum of its
# registers, and the copy clocks those registers from their middle. Copies
# share the gate's enable and test enable.
set gate_split_minimum 8
proc nearest_tap {x y} {
  global taps
  set best ""
  set best_distance inf
  foreach tap $taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs([microns $tap_x] - $x) + abs([microns $tap_y] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  # Gates of the ring clock and gates behind other gates stay as they are.
  set own_tap [[$gate findITerm CLK] getNet]
  if {$own_tap ni $tap_nets} continue
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_centre $iterm] x y
    dict lappend groups [[nearest_tap $x $y] getName] $iterm
  }
  set index 0
  dict for {tap_name pins} $groups {
    if {$tap_name eq [$own_tap getName] || [llength $pins] < $gate_split_minimum} continue
    incr index
    set name "[$gate getName]_tap$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm CLK] connect [$block findNet $tap_name]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [new_clock_net ${name}_gclk]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
}
puts "cts: $copies clock gate copies for registers at other taps"

# The tree's buffers are legalized before anything is measured on them.
detailed_placement

# TREES BELOW THE TAPS
# The builder makes a tree for each tap, for each gated clock, and for the
# ring clock, and leaves the H-tree alone. Around blockages it led the tree
# of the centre channel's registers through the next channel, 100 um away,
# so it builds over the lanes and the buffers are legalized after.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets $ring_clock_port
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none -dont_use_dummy_load -no_obstruction_aware
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS BELOW A NET
# Clock pins of the registers below a net, through buffers and, unless
# told not to, through clock gates.
proc registers_below {net {through_gates 1}} {
  global register_masters
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match $register_masters [$master getName]]} {
      lappend found $iterm
    } elseif {![$master isBlock] && ($through_gates || ![string match ICG* [$master getName]])} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_below [$output getNet] $through_gates]
      }
    }
  }
  return $found
}

# Mean over the pins and over SS and FF, or one corner's mean.
proc mean_arrival {iterms {corners {ss ff}}} {
  set values {}
  foreach iterm $iterms {
    foreach corner $corners {
      lappend values [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
    }
  }
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

proc tap_arrival {net corner} {
  return [mean_arrival [registers_below $net] $corner]
}

# CLOCK GATES
# A gated register sits behind its gate and the gate's own short tree, so it
# sees the clock at another time than the registers beside it. Each gate
# moves to the net of its tap's tree, among the eight nearest it and those on
# its way up to the tap, where its registers come nearest to the tap's
# ungated registers.
proc tree_nets_below {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[tree_nets_below [$output getNet]]
    }
  }
  return $found
}

set gates_moved 0
foreach tap $tap_nets {
  set target [mean_arrival [registers_below $tap 0]]
  set candidates [tree_nets_below $tap]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set start [$clock_pin getNet]
    if {$start ni $candidates} continue
    lassign [iterm_centre $clock_pin] gate_x gate_y
    set gated [registers_below [[$inst findITerm GCLK] getNet]]
    set best $start
    set best_error [expr {abs([mean_arrival $gated] - $target)}]
    set nearest {}
    foreach net $candidates {
      if {$net eq $start} continue
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      lappend nearest [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $net]
    }
    set tried [lmap pair [lrange [lsort -integer -index 0 $nearest] 0 7] {lindex $pair 1}]
    foreach net [clock_path $start $tap] {
      if {$net ne $start && $net ni $tried} {
        lappend tried $net
      }
    }
    foreach net $tried {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $gated] - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    if {$best ne $start} {
      incr gates_moved
    }
  }
}
estimate_parasitics -placement
puts "cts: $gates_moved clock gates moved in their taps' trees"

# TAPS MATCHED
# Taps whose registers see the clock early get delay buffers ahead of them,
# until they are within a buffer of the latest.

# A delay buffer between a tap's buffer and the net that drives it.
proc pad_tap {tap_net name} {
  global tap_delay_buffer
  set tap [[$tap_net getFirstOutput] getInst]
  set input [$tap findITerm A]
  set driver_net [$input getNet]
  lassign [$tap getLocation] x y
  set net [new_clock_net ${name}_clk]
  $input disconnect
  $input connect $net
  new_buffer $tap_delay_buffer $name $x $y $driver_net $net
}

set lines {}
foreach net [lsort -unique [concat [list $root_net $centre_net] [lmap node [concat $level1 $level2] {lindex $node 1}]]] {
  set driver [[$net getFirstOutput] getInst]
  lappend lines [format "node %s: %.1f ps SS, %.1f ps FF" [$driver getName] \
    [pin_arrival [$driver getName]/Y ss] [pin_arrival [$driver getName]/Y ff]]
}
foreach net $tap_nets {
  lappend lines [format "tap %s as built: %d registers, %.1f ps SS, %.1f ps FF" [$net getName] \
    [llength [registers_below $net]] [tap_arrival $net ss] [tap_arrival $net ff]]
}
for {set round 1} {$round <= 24} {incr round} {
  set arrivals {}
  foreach net $tap_nets {
    lappend arrivals [expr {([tap_arrival $net ss] + [tap_arrival $net ff]) / 2.0}]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set padded 0
  foreach net $tap_nets arrival $arrivals index [lsearch -all $tap_nets *] {
    if {$arrival < $latest - $tap_tolerance} {
      pad_tap $net top_clock_tap${index}_pad$round
      incr padded
    }
  }
  if {!$padded} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
foreach net $tap_nets {
  lappend lines [format "tap %s: %d registers, %.1f ps SS, %.1f ps FF" [$net getName] \
    [llength [registers_below $net]] [tap_arrival $net ss] [tap_arrival $net ff]]
}

# SRAMS ON THE REGISTER TREE
# Each SRAM is clocked beside the leaf of the ungated tree nearest its clock
# pin, so that it sees the clock with the registers that it talks to. Hung on
# the leaf itself, the SRAM's pin at the foot of the macro drew the leaf's
# wire 40 um down the macro, and the leaf's registers above it saw 70 to
# 73 ps of slew at TT (runs T9 and T10). The SRAM therefore takes a buffer of
# its own by its pin, driven from the net that feeds the leaf's buffer.
set leaves [ungated_leaves $clock_net]
foreach iterm $sram_pins {
  set leaf [nearest_leaf $leaves $iterm]
  set feed [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set sram [[$iterm getInst] getName]
  set net [new_clock_net ${sram}_clock]
  lassign [iterm_centre $iterm] x y
  new_buffer $sram_clock_buffer ${sram}_clock_buffer $x $y $feed $net
  $iterm connect $net
  puts "cts: $sram beside [$leaf getName]"
}
detailed_placement
estimate_parasitics -placement

# LANES
# Each lane hangs on the H-tree's first level, which ends between two lanes'
# clock pins, through a buffer by its pin. On the second level, under the
# pin, the lanes took one more stage (38 ps at SS in run T10). The lane's own
# tree then makes its registers later than the top's, so every tap of the
# top gets the same delay buffers until the lanes and the top registers
# facing them see the clock together, on average over the lanes and over SS
# and FF. A lane left early after that gets delay in its own feed.
foreach iterm $lane_pins {
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance inf
  foreach node $level1 {
    lassign $node node_x net
    set distance [expr {abs([microns $node_x] - $x)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set lane [[$iterm getInst] getName]
  set feed [new_clock_net ${lane}_clock]
  set lane_bottom [[[$iterm getInst] getBBox] yMin]
  new_buffer $lane_buffer ${lane}_clock_buffer $x [expr {$lane_bottom - 3 * $row}] $best $feed
  $iterm connect $feed
}
estimate_parasitics -placement

set facing [facing_registers $lane_pins]
set added 0
while {$added < 24} {
  set errors [lmap iterm $lane_pins {lane_error $iterm $facing}]
  if {[tcl::mathop::+ {*}$errors] / [llength $errors] <= $lane_tolerance / 2.0} break
  incr added
  foreach net $tap_nets index [lsearch -all $tap_nets *] {
    pad_tap $net top_clock_tap${index}_lane$added
  }
  estimate_parasitics -placement
}
lappend lines "$added delay buffers ahead of every tap, for the lanes"
detailed_placement
estimate_parasitics -placement
foreach iterm $lane_pins {
  set lane [[$iterm getInst] getName]
  lappend lines [format "%s: %d delay buffers in its own feed" $lane [pad_lane $iterm $facing pad 20]]
}
lappend lines {*}[lane_report $lane_pins $facing]
set handle [open $out/7_cts.lanes.txt w]
puts $handle [join $lines "\n"]
close $handle
puts "cts: [join $lines "\ncts: "]"
global_connect

# PORT BUDGETS
# Read again with the tree built, so that every port delay counts from the
# tree's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 7_cts.pre_repair

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_hold_classes 7_cts.pre_repair [hold_endpoint_classes]
repair_hold 7_cts
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 7_cts
report_summary 7_cts
report_paths 7_cts
write_stage 7_cts
