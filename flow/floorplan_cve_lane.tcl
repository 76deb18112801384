source flow/common.tcl
source flow/pins.tcl

read_db $out/2_scan.odb
read_libraries ss
set block [ord::get_db_block]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_size core_width core_height
lassign $die_size die_width die_height
set grown [expr {100.0 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% with the cells grown" \
  $cell_area $macro_area $core_width $core_height $grown]
if {$grown > 100.0 * $utilization + $utilization_tolerance} {
  error [format "floorplan: the netlist would fill %.1f%% of the fixed core, above %.0f + %.0f points" \
    $grown [expr {100.0 * $utilization}] $utilization_tolerance]
}

set core_margin_x [expr {($die_width - $core_width) / 2}]
set core_margin_y [expr {($die_height - $core_height) / 2}]
if {abs($core_margin_x - $core_margin) > 1e-3 || abs($core_margin_y - $core_margin) > 1e-3} {
  error "floorplan: die $die_size and core $core_size leave no $core_margin um margin"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO COLUMNS
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match -nocase $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

# The SRAM pins are M4 stubs at the track pitch from the macro's origin, and
# the router reaches them only along M4 tracks, so every macro stands on a
# multiple of the M4 pitch.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [ord::dbu_to_microns [lindex [$m4_grid getGridPatternY 0] 2]]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

foreach {column orientation} [list $west_column MY $east_column R0] {
  set y [snap_up $core_bottom $m4_pitch]
  foreach pattern $column {
    set inst [find_macro $pattern]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$orientation eq "MY"} {
      set x $core_left
    } else {
      set x [expr {floor(($core_right - $width) / $site_width + 1e-6) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set top [expr {$y + $height}]
    set y [snap_up [snap_up [expr {$top + $macro_gap}] $row_height] $m4_pitch]
  }
  if {$top > [ord::dbu_to_microns [$core yMax]]} {
    error "floorplan: the column [lindex $column end] ends at $top um, above the core"
  }
}

# KEEP-OUTS AND TAPS
# Rows are cut for a halo round each macro, which keeps its pins free.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Both edges use the span between the macro columns, over the compare logic.
set west_inner $core_left
set east_inner $core_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMin]] <= $core_left + 1e-3} {
    set west_inner [expr {max($west_inner, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set east_inner [expr {min($east_inner, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set order [read_pin_order $pin_file]
foreach edge {south north} {
  place_pin_row [dict get $order $edge] $edge $pin_layer \
    [expr {$west_inner + $macro_halo}] [expr {$east_inner - $macro_halo}]
}
set placed [llength [concat {*}[dict values $order]]]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: the pin file places $placed of [llength [get_ports *]] ports"
}

write_stage 3_floorplan
