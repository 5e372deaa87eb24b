set db [ord::get_db]
set row_height 0.27
set track_grid 0.144
set macro_grid 2.16

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# outline
set channel [$db findMaster $channel_master]
set channel_width [expr {double([$channel getWidth]) / $dbu}]
set channel_height [expr {double([$channel getHeight]) / $dbu}]
set row_width [expr {4 * $channel_width + 3 * $channel_gap}]
if {$row_width + 2 * $edge_margin > $die_width + 1e-6} {
  error "floorplan: the channel row needs [expr {$row_width + 2 * $edge_margin}] um of the die's $die_width um"
}
puts [format "floorplan: die %.3f x %.3f um, channel %.3f x %.3f um" $die_width $die_height $channel_width $channel_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# channels
# One row on the south edge of the core, west to east, on the grid of the M3 and M5 tracks so
# that every copy's pins stand on the top's tracks.
set channel_x [snap [expr {($die_width - $row_width) / 2}] $track_grid]
set channel_y [snap $core_margin $macro_grid]
set channel_step [snap [expr {$channel_width + $channel_gap}] $track_grid]
set index 0
foreach name $channel_names {
  place_macro -macro_name $name -location [list [expr {$channel_x + $index * $channel_step}] $channel_y] -orientation R0
  incr index
}
set channel_top [expr {$channel_y + $channel_height}]

# strip buffer
# Eight banks in one row above the band, centred on the die. Banks 2w and 2w+1 hold word w, so
# each pair faces its shared pin channel (MY, then R0) and takes the same fill data there.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] banks of $sram_master found, 8 planned"
}
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set bank_row_width [expr {8 * $sram_width + 4 * $sram_pair_gap + 3 * $sram_back_gap}]
set bank_x [snap [expr {($die_width - $bank_row_width) / 2}] $track_grid]
set bank_y [snap [expr {$channel_top + $band_height}] $macro_grid]
set x $bank_x
foreach {west east} $banks {
  place_macro -macro_name $west -location [list $x $bank_y] -orientation MY
  set x [snap [expr {$x + $sram_width + $sram_pair_gap}] $track_grid]
  place_macro -macro_name $east -location [list $x $bank_y] -orientation R0
  set x [snap [expr {$x + $sram_width + $sram_back_gap}] $track_grid]
}
set bank_right [expr {$x - $sram_back_gap}]

# keep-outs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst [um $macro_halo] [um $macro_halo] [um $macro_halo] [um $macro_halo]
  }
}

# band units
# The first write stages stand over the wr_* pins of channels 1 and 2 and the last stage
# between those pins, all in the lower half of the band. The crossbar takes the upper half, under
# the banks.
proc pin_span {master pattern} {
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  return [list $low $high]
}

# Synthesis names only the registers after their module path, so a unit is its registers
# found by name together with the logic that feeds nothing but them.
proc unit_cells {patterns} {
  global block
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        break
      }
    }
  }
  set frontier [dict keys $members]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[dict exists $members $source] || [$master isSequential] || [$master isBlock]} {
            continue
          }
          set owned 1
          foreach output [$source getITerms] {
            if {![$output isOutputSignal] || [set out_net [$output getNet]] eq "NULL"} {
              continue
            }
            if {[llength [$out_net getBTerms]]} {
              set owned 0
            }
            foreach load [$out_net getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                set owned 0
                break
              }
            }
          }
          if {$owned} {
            dict set members $source 1
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $members]
}

proc place_in_region {name patterns x1 y1 x2 y2} {
  global block
  set cells [unit_cells $patterns]
  if {[llength $cells] == 0} {
    error "floorplan: no instance matches $patterns for region $name"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  $region setRegionType INCLUSIVE
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "floorplan: region %-12s %5d cells at x %.1f to %.1f, y %.1f to %.1f" $name [llength $cells] $x1 $x2 $y1 $y2]
}

lassign [pin_span $channel wr_*] write_low write_high
set write_low [expr {double($write_low) / $dbu}]
set write_high [expr {double($write_high) / $dbu}]
set stage_bottom [expr {$channel_top + $macro_halo}]
set stage_top [expr {$channel_top + $band_height / 2}]
foreach position {1 2} patterns $write_stage_first {
  set x [expr {$channel_x + $position * $channel_step}]
  place_in_region write_stage$position $patterns [expr {$x + $write_low}] $stage_bottom [expr {$x + $write_high}] $stage_top
}
place_in_region write_last $write_stage_last [expr {$channel_x + $channel_step + $write_high}] $stage_bottom \
  [expr {$channel_x + 2 * $channel_step + $write_low}] $stage_top
place_in_region crossbar $crossbar_cells $bank_x $stage_top $bank_right [expr {$bank_y - $macro_halo}]

# pins
# AXI on the north edge, read channels in the west half and write channels in the east half,
# with the forwarded clock between them. Everything else enters on the west edge.
proc ports_matching {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports_matching {m_axi_ar* m_axi_r*}] -region top:[expr {$edge_margin}]-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [ports_matching clk_mem_out] -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [ports_matching {m_axi_aw* m_axi_w* m_axi_b*}] \
  -region top:[expr {$middle + 2}]-[expr {$die_width - $edge_margin}]
set_io_pin_constraint -pin_names [ports_matching {reg_* clk_core clk_reg_out rst_* scan_* test_mode}] -region left:*
place_pins -hor_layers $west_layers -ver_layers $north_layers -min_distance $pin_pitch_tracks -min_distance_in_tracks
