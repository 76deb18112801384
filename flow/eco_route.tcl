# Each cell's master, location and status as routed
proc eco_placement {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $placed
}

# Legalizes only new and changed cells, then routes again every net whose
# cells changed or moved, with the extra nets given. The incremental global
# route must have been started before the edits.
proc eco_route {placed extra_nets drc_report} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      $inst setPlacementStatus [lindex [dict get $placed $name] 2]
    }
  }

  # NETS TO ROUTE AGAIN
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lrange [dict get $placed $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    if {[$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  check_placement -verbose
}
