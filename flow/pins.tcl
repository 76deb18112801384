# Pin-order files: 'edge NAME' starts an edge, and each line after it names a
# port, or a bus with [*] for all its bits from bit 0, in order along the edge
# from west to east or from south to north. A single port may be tied to a
# place: 'at X' in um along the edge from the die's corner, or 'near INST/PIN'
# at that pin of a placed instance.
proc read_pin_order {path} {
  set ::pin_anchors [dict create]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend ports [$bterm getName]
  }
  set order {}
  set edge ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^edge\s+(south|north|west|east)$} $line -> edge]} {
      continue
    }
    if {$edge eq ""} {
      error "pins: $path: '$line' comes before any edge"
    }
    if {[regexp {^(\S+)\s+(at|near)\s+(\S+)$} $line -> line kind place]} {
      if {$kind eq "at" && ![string is double -strict $place]} {
        error "pins: $path: '$place' is no position"
      }
      dict set ::pin_anchors $line [list $kind $place]
    }
    if {[regexp {^(\S+)\[\*\]$} $line -> bus]} {
      set indexed {}
      foreach port $ports {
        if {[regexp {^(.+)\[(\d+)\]$} $port -> name index] && $name eq $bus} {
          lappend indexed [list $index $port]
        }
      }
      if {![llength $indexed]} {
        error "pins: $path: no bus $bus"
      }
      foreach entry [lsort -integer -index 0 $indexed] {
        dict lappend order $edge [lindex $entry 1]
      }
    } else {
      if {$line ni $ports} {
        error "pins: $path: no port $line"
      }
      dict lappend order $edge $line
    }
  }
  close $handle
  return $order
}

# Position of an anchored pin along an edge, in um
proc pin_anchor_position {anchor edge} {
  lassign $anchor kind place
  if {$kind eq "at"} {
    return $place
  }
  if {![regexp {^(.+)/([^/]+)$} $place -> inst_name pin_name]} {
    error "pins: '$place' is no INSTANCE/PIN"
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "pins: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "pins: $inst_name has no pin $pin_name"
  }
  set box [$iterm getBBox]
  if {$edge in {south north}} {
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest track to a wanted one that keeps two pitches from every used track
proc free_track {wanted used first last} {
  for {set distance 0} {$distance <= $last - $first} {incr distance} {
    foreach track [list [expr {$wanted - $distance}] [expr {$wanted + $distance}]] {
      if {$track < $first || $track > $last} continue
      if {[dict exists $used [expr {$track - 1}]] || [dict exists $used $track] || [dict exists $used [expr {$track + 1}]]} continue
      return $track
    }
  }
  error "pins: no free track left near track $wanted"
}

# Pins are spread evenly over the edge's span, each on a track of its layer.
# Anchored pins take the free track nearest their place first, and the others
# then move to the nearest free track where one of those stands.
proc place_pin_row {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set tracks [$block findTrackGrid $tech_layer]
  if {$edge in {south north}} {
    lassign [$tracks getGridPatternX 0] origin lines step
  } else {
    lassign [$tracks getGridPatternY 0] origin lines step
  }
  set offset [ord::dbu_to_microns $origin]
  set pitch [ord::dbu_to_microns $step]
  set length [expr {4 * $pitch}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    error "pins: $count pins don't fit on the $edge edge between $from and $to um"
  }
  set first_track [expr {int(ceil(($from - $offset) / $pitch))}]
  set last_track [expr {int(floor(($to - $offset) / $pitch))}]

  set used [dict create]
  set wanted [dict create]
  set index 0
  foreach name $names {
    if {[info exists ::pin_anchors] && [dict exists $::pin_anchors $name]} {
      set along [pin_anchor_position [dict get $::pin_anchors $name] $edge]
      set track [free_track [expr {round(($along - $offset) / $pitch)}] $used $first_track $last_track]
      dict set used $track $name
      dict set wanted $name $track
    }
  }
  foreach name $names {
    if {![dict exists $wanted $name]} {
      set along [expr {$from + ($index + 0.5) * $step}]
      set track [free_track [expr {round(($along - $offset) / $pitch)}] $used $first_track $last_track]
      dict set used $track $name
      dict set wanted $name $track
    }
    incr index
  }

  foreach name $names {
    set along [expr {$offset + [dict get $wanted $name] * $pitch}]
    set inset [expr {$length / 2}]
    switch $edge {
      south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]] ; set size [list $width $length] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]] ; set size [list $width $length] }
      west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $along] ; set size [list $length $width] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $along] ; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}
