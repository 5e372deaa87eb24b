# outline
set row_height 0.27
set site_width 0.054
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {length grid} [list $core_width $site_width $core_height $row_height] {
  if {abs($length / $grid - round($length / $grid)) > 1e-6} {
    error "floorplan: core edge $length um is not a whole number of $grid um steps"
  }
}
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, %.1f%% utilization for %.1f um2 of cells" \
  $die_width $die_height [expr {$core_width * $core_height}] \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] $cell_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# pins
set edge_start 1.0
set edge_length [expr {$die_width - 2 * $edge_start}]
set total 0
foreach {group share patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set group_pins($group) [lsort -dictionary -unique $names]
  incr total [llength $group_pins($group)]
}
if {$total != [llength [$block getBTerms]]} {
  error "floorplan: $total of [llength [$block getBTerms]] ports belong to a pin group"
}
set x $edge_start
foreach {group share patterns} $pin_groups {
  set span [expr {$edge_length * $share}]
  set_io_pin_constraint -pin_names $group_pins($group) -region top:[format %.3f $x]-[format %.3f [expr {$x + $span}]]
  puts [format "floorplan: %-7s %4d pins at x %.1f to %.1f" $group [llength $group_pins($group)] $x [expr {$x + $span}]]
  set x [expr {$x + $span}]
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_pitch_tracks -min_distance_in_tracks
