source flow/common.tcl
source flow/pins.tcl

read_db $out/2_scan.odb
read_libraries ss
set block [ord::get_db_block]
set db [ord::get_db]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  return $inst
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

# OUTLINE
set lane_master [[instance [lindex $lane_instances 0]] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_count [llength $lane_instances]

lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set row_width [snap [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel + 2 * $side_margin}] $site_width]
set column_height [snap [expr {$south_strip + $lane_height + $result_strip}] $row_height]
puts [format "floorplan: lane %.2f x %.2f um, lanes and strips %.2f x %.2f um, core %.2f x %.2f um" \
  $lane_width $lane_height $row_width $column_height $core_width $core_height]
if {$row_width > $core_width + 1e-3 || $column_height > $core_height + 1e-3} {
  error [format "floorplan: lanes and strips of %.2f x %.2f um do not fit the fixed core of %.2f x %.2f um" \
    $row_width $column_height $core_width $core_height]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# LANES
# The lanes stand in a row on the south strip, so that their source and
# compressed inputs face the strip and their results face the result strip.
# A lane's pins sit on its own M5 tracks, so each lane starts on a multiple of
# the M5 pitch, rounded down so that no channel grows.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_pitch [ord::dbu_to_microns [lindex [$m5_grid getGridPatternX 0] 2]]
set lane_bottom [snap [expr {$core_margin + $south_strip}] $row_height]
set x [expr {floor(($core_margin + $side_margin) / $m5_pitch) * $m5_pitch}]
foreach name $lane_instances {
  place_macro -macro_name $name -location [list $x $lane_bottom] -orientation R0 -exact
  [instance $name] setPlacementStatus FIRM
  set x [expr {floor(($x + $lane_width + $lane_channel) / $m5_pitch + 1e-6) * $m5_pitch}]
}

# STAGING MACROS
# Each pair sits at the top of the south strip, under its lane's macro
# columns, with its pins facing the staging logic between the two banks. The
# pins are M4 stubs on the track pitch from the macro's origin, so each macro
# stands on a multiple of the M4 pitch.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [ord::dbu_to_microns [lindex [$m4_grid getGridPatternY 0] 2]]
set index 0
foreach name $lane_instances {
  set lane_box [[instance $name] getBBox]
  set lane_left [ord::dbu_to_microns [$lane_box xMin]]
  set lane_right [ord::dbu_to_microns [$lane_box xMax]]
  lassign [lmap pattern $staging_pattern {find_macro [format $pattern $index]}] even odd
  set height [ord::dbu_to_microns [[$even getMaster] getHeight]]
  set width [ord::dbu_to_microns [[$even getMaster] getWidth]]
  set y [expr {floor(($lane_bottom - $macro_halo - $height) / $m4_pitch) * $m4_pitch}]
  place_macro -macro_name [$even getName] -location [list $lane_left $y] -orientation MY -exact
  set right [expr {floor(($lane_right - $width) / $site_width) * $site_width}]
  place_macro -macro_name [$odd getName] -location [list $right $y] -orientation R0 -exact
  $even setPlacementStatus FIRM
  $odd setPlacementStatus FIRM
  incr index
}

# KEEP-OUTS AND TAPS
# Rows under the lanes and round the staging macros are cut. The lanes need no
# halo of their own beyond the channel, but their pins do, so the same halo
# applies to every block.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# South pins spread over the width of the lane row, under the staging logic
# of every lane. North pins gather over the middle of the row, where the one
# result unit sits. The ring and the east pins sit within the south strip,
# next to the ring node and the scan and reset logic.
set core [$block getCoreArea]
set left [expr {[ord::dbu_to_microns [$core xMin]] + $side_margin}]
set right [expr {[ord::dbu_to_microns [$core xMax]] - $side_margin}]
set bottom [expr {[ord::dbu_to_microns [$core yMin]] + $macro_halo}]
set strip_top [expr {$lane_bottom - $macro_halo}]
set order [read_pin_order $pin_file]
place_pin_row [dict get $order south] south [dict get $pin_layers south] $left $right
set middle [expr {($left + $right) / 2}]
place_pin_row [dict get $order north] north [dict get $pin_layers north] \
  [expr {$middle - $north_pin_span / 2}] [expr {$middle + $north_pin_span / 2}]
place_pin_row [dict get $order west] west [dict get $pin_layers west] $bottom $strip_top
place_pin_row [dict get $order east] east [dict get $pin_layers east] $bottom $strip_top
set placed [llength [concat {*}[dict values $order]]]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: the pin file places $placed of [llength [$block getBTerms]] ports"
}

write_stage 3_floorplan
