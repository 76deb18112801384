# Sourced by flow/views.tcl with the final database loaded. LEF=.. checks
# another abstract instead.
source flow/pins.tcl

set lef_path $out/views/$design.lef
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  set lef_path $::env(LEF)
}
set problems {}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# READ THE ABSTRACT
set lef_size {}
set lef_pins [dict create]
set lef_obstructions {}
set section ""
set pin ""
set layer ""
set handle [open $lef_path]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set lef_size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set lef_pins $pin use ""
      dict set lef_pins $pin rects {}
    }
    USE {
      if {$section eq "pin"} {
        dict set lef_pins $pin use [lindex $words 1]
      }
    }
    OBS {
      set section obs
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set rect [concat $layer [lrange $words 1 4]]
      if {$section eq "pin"} {
        set rects [dict get $lef_pins $pin rects]
        lappend rects $rect
        dict set lef_pins $pin rects $rects
      } elseif {$section eq "obs"} {
        lappend lef_obstructions $rect
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section ""
      } elseif {$section eq "obs" && [llength $words] == 1} {
        set section ""
      }
    }
  }
}
close $handle

# OUTLINE
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
if {[llength $lef_size] != 2 || [lindex $lef_size 0] != [microns [$die dx]] || [lindex $lef_size 1] != [microns [$die dy]]} {
  lappend problems "SIZE is '$lef_size', the die is [microns [$die dx]] by [microns [$die dy]]"
}

# SIGNAL PINS
# Each pin lies on its edge's layer and touches that edge. The pins of an
# edge follow the pin file from west to east or from south to north, and a
# pin tied to a place stands within a micron of it.
set order [read_pin_order $pin_file]
set anchors [expr {[info exists ::pin_anchors] ? $::pin_anchors : {}}]
dict for {edge names} $order {
  if {[info exists pin_layers]} {
    set wanted_layer [dict get $pin_layers $edge]
  } else {
    set wanted_layer $pin_layer
  }
  set placed {}
  foreach name $names {
    if {![dict exists $lef_pins $name]} {
      lappend problems "pin $name is missing"
      continue
    }
    set rects [dict get $lef_pins $name rects]
    if {[llength $rects] != 1} {
      lappend problems "pin $name has [llength $rects] shapes"
      continue
    }
    lassign [lindex $rects 0] layer x1 y1 x2 y2
    if {$layer ne $wanted_layer} {
      lappend problems "pin $name is on $layer, not $wanted_layer"
    }
    lassign $die_box die_x1 die_y1 die_x2 die_y2
    switch $edge {
      south { set touches [expr {$y1 == $die_y1}] ; set along [expr {($x1 + $x2) / 2.0}] }
      north { set touches [expr {$y2 == $die_y2}] ; set along [expr {($x1 + $x2) / 2.0}] }
      west  { set touches [expr {$x1 == $die_x1}] ; set along [expr {($y1 + $y2) / 2.0}] }
      east  { set touches [expr {$x2 == $die_x2}] ; set along [expr {($y1 + $y2) / 2.0}] }
    }
    if {!$touches} {
      lappend problems "pin $name does not touch the $edge edge"
    }
    if {[dict exists $anchors $name]} {
      set place [pin_anchor_position [dict get $anchors $name] $edge]
      if {abs($along - $place) > 1.0} {
        lappend problems [format "pin %s stands at %.3f um, %.3f um from its place" $name $along [expr {$along - $place}]]
      }
    } else {
      lappend placed [list $along $name]
    }
  }
  set sorted [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
  if {$sorted ne [lmap entry $placed {lindex $entry 1}]} {
    lappend problems "the $edge pins are out of the pin file's order"
  }
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
}
set ordered_count [llength [concat {*}[dict values $order]]]
if {$ordered_count != $signal_count} {
  lappend problems "the pin file orders $ordered_count of $signal_count signal ports"
}

# SUPPLY PINS
set supply_rects {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name] || [dict get $lef_pins $name use] ne $use} {
    lappend problems "supply pin $name with USE $use is missing"
    continue
  }
  foreach rect [dict get $lef_pins $name rects] {
    if {[lindex $rect 0] ne $supply_pin_layer} {
      lappend problems "supply pin $name has a shape on [lindex $rect 0], not $supply_pin_layer"
    }
    lappend supply_rects $rect
  }
}

# OBSTRUCTIONS
proc covered {rect rects} {
  lassign $rect layer x1 y1 x2 y2
  foreach other $rects {
    lassign $other other_layer ox1 oy1 ox2 oy2
    if {$other_layer eq $layer && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
      return 1
    }
  }
  return 0
}

# Every routing layer up to the highest signal layer is closed over the core.
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set highest [lindex [split $signal_layers -] end]
set routing_layers {}
foreach tech_layer [[ord::get_db_tech] getLayers] {
  if {[$tech_layer getType] eq "ROUTING"} {
    lappend routing_layers [$tech_layer getName]
  }
}
set closed [lrange $routing_layers 0 [lsearch $routing_layers $highest]]
foreach layer $closed {
  if {![covered [concat $layer $core_box] $lef_obstructions]} {
    lappend problems "no obstruction covers the core on $layer"
  }
}

# Above it, each strap of the grid lies under an obstruction or is part of a
# supply pin.
set grid_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $closed} {
        continue
      }
      incr grid_shapes
      set rect [list $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      if {![covered $rect [concat $lef_obstructions $supply_rects]]} {
        lappend problems "the grid's $layer shape at ([lrange $rect 1 2]) lies under no obstruction or supply pin"
      }
    }
  }
}

# VERDICT
set shown [lrange $problems 0 19]
foreach problem $shown {
  puts "abstract: FAIL $lef_path: $problem"
}
if {[llength $problems] > [llength $shown]} {
  puts "abstract: FAIL $lef_path: [expr {[llength $problems] - [llength $shown]}] more problems"
}
if {[llength $problems]} {
  error "abstract: $lef_path has [llength $problems] problems"
}
puts [format "abstract: PASS %s: %d signal pins on their edges in order, VDD and VSS on %s, %s closed, %d grid shapes above covered" \
  $lef_path $signal_count $supply_pin_layer [join [list [lindex $closed 0] [lindex $closed end]] -] $grid_shapes]
