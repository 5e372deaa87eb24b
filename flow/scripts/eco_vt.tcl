source flow/scripts/load_corners.tcl
source flow/settings/$design/cts.tcl
source flow/settings/$design/final.tcl
read_db $::env(VT_INPUT)

# parasitics, in a session of their own, since the extractor drops the router's patches
set spef $out/reports/vt_routed.spef
if {[info exists ::env(VT_STEP)] && $::env(VT_STEP) eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

# scenes as the ECO reads them, shift at FF alone and with the clock gates open
set_mode shift
foreach scene {shift_slow shift_fast} {
  define_scene $scene -mode shift {*}[scene_liberty FF]
}
sta::set_cmd_scene [sta::find_scene slow]
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}
set ::clock_tree_built 1
source flow/scripts/timing.tcl
# The clock gates are opened before the shift constraints are read, since their port budgets
# refer to the register nearest the mean clock arrival when they are read: with the gates'
# SE at 1 the gated registers have no arrival, and the mean of the others chose a register
# 35 ps earlier than sign-off's, which read reg_irq's hold at +30.6 ps against -3.9.
sta::set_cmd_scene [sta::find_scene shift_slow]
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "lib_pin_name==SE"]
sta::set_cmd_scene [sta::find_scene slow]
read_mode shift $::env(SHIFT_SDC_FILE)
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

# An endpoint timed against several clocks, such as a scan port in func, has a path in
# each clock's group, and its slack is the least of them.
proc worst_slack {scenes check {pin ""}} {
  set worst 1e9
  foreach scene $scenes {
    set to [expr {$pin eq "" ? {} : [list -to $pin]}]
    foreach path [find_timing_paths -scenes $scene -path_delay $check {*}$to -group_path_count 1 \
                    -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc worst_path {scene check pin} {
  set worst ""
  foreach path [find_timing_paths -scenes $scene -path_delay $check -to $pin -group_path_count 1 \
                  -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc report_slacks {label} {
  foreach scene [sta::scenes] {
    puts [format "vt: %-6s %-10s setup %8.1f hold %8.1f" $label $scene [worst_slack $scene max] \
      [worst_slack $scene min]]
  }
}

# setup misses by faster cells
# Each endpoint short of the ECO's setup margin at SS takes its worst path, and the cells
# along it go one flavor faster (R to L, L to SL) in path order until the endpoint has its
# margin. A swap is kept only where it gains setup and hold in every scene stays at the
# ECO's margin, or at its worst before where that is less.
report_slacks before
# Hold is read in every scene, since sign-off checks it at SS as well as at FF: on the top
# rebuilt at 50155ef the ECO's rounds, which mend hold in the fast scenes, left a
# clk_reg-to-clk_core input 2.1 ps short at SS.
set hold_scenes [sta::scenes]
set hold_floor [expr {min($eco_hold_margin_ps, [worst_slack $hold_scenes min])}]
set ends [dict create]
foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $eco_setup_margin_ps \
                -group_path_count 1000 -endpoint_path_count 1] {
  dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
}
set swaps 0
dict for {name pin} $ends {
  set path [worst_path slow max $pin]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $point_pin]
    if {[string match *_ASAP7_75t_\[RL\] [get_property $cell ref_name]] && ![sta::is_clock $point_pin]} {
      lappend cells $cell
    }
  }
  foreach cell $cells {
    if {[worst_slack slow max $pin] >= $eco_setup_margin_ps} {
      break
    }
    set master [get_property $cell ref_name]
    set faster [regsub {_R$} $master _L]
    if {$faster eq $master} {
      set faster [regsub {_L$} $master _SL]
    }
    set before [worst_slack slow max $pin]
    replace_cell $cell $faster
    if {[worst_slack slow max $pin] <= $before || [worst_slack $hold_scenes min] < $hold_floor} {
      replace_cell $cell $master
      continue
    }
    incr swaps
  }
  puts [format "vt: %s setup %.1f" $name [worst_slack slow max $pin]]
}
puts "vt: $swaps cells made faster at [dict size $ends] endpoints"

# hold misses by slower cells
# The routed wires of the ECO's last round can leave an endpoint short of hold that the
# round read as met. Each endpoint short of its margin in any scene takes its
# worst path, and the cells along it that drive a single pin go one flavor slower (SL to L,
# L to R). A swap is kept only where it gains hold and setup at SS stays at the ECO's
# margin, or at its worst before where that is less.
# The pass keeps more hold than the rounds, and more again at output ports. Sign-off reads
# each port's budget from a register chosen at each corner alone, and it read scan_out[16]
# of the top built at 9102a28 0.8 ps short of hold in shift at FF, where this session,
# whose budget register for scan_clk is another, read the port at 29.0 ps.
set vt_hold_margin_ps 6.0
set vt_output_hold_margin_ps 35.0
# A top-level port's name has no hierarchy separator.
proc hold_margin {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0 ? $::vt_output_hold_margin_ps : $::vt_hold_margin_ps}]
}
set setup_floor [expr {min($eco_setup_margin_ps, [worst_slack slow max])}]
set ends [dict create]
foreach scene $hold_scenes {
  foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $vt_hold_margin_ps \
                  -group_path_count 1000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
}
# The output ports are read one by one, since a search of a thousand paths a group ends
# among the registers before it reaches them.
foreach port [all_outputs] {
  if {[worst_slack $hold_scenes min $port] < $vt_output_hold_margin_ps} {
    dict set ends [get_full_name $port] $port
  }
}
set swaps 0
dict for {name pin} $ends {
  # a path is valid only until the next search, so the worst scene is found first
  set worst_scene [lindex $hold_scenes 0]
  foreach scene $hold_scenes {
    if {[worst_slack $scene min $pin] < [worst_slack $worst_scene min $pin]} {
      set worst_scene $scene
    }
  }
  set path [worst_path $worst_scene min $pin]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
      continue
    }
    # An output port counts as the one load of its driver.
    set net [get_nets -of_objects $point_pin]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
      [get_ports -quiet -of_objects $net -filter "direction==output"]]
    set cell [get_cells -of_objects $point_pin]
    if {[string match *_ASAP7_75t_*L [get_property $cell ref_name]] && [llength $loads] == 1
        && ![sta::is_clock $point_pin]} {
      lappend cells $cell
    }
  }
  foreach cell $cells {
    if {[worst_slack $hold_scenes min $pin] >= [hold_margin $pin]} {
      break
    }
    set master [get_property $cell ref_name]
    set slower [regsub {_L$} $master _R]
    if {$slower eq $master} {
      set slower [regsub {_SL$} $master _L]
    }
    set before [worst_slack $hold_scenes min $pin]
    replace_cell $cell $slower
    if {[worst_slack $hold_scenes min $pin] <= $before || [worst_slack slow max] < $setup_floor} {
      replace_cell $cell $master
      continue
    }
    incr swaps
  }
  puts [format "vt: %s hold %.1f" $name [worst_slack $hold_scenes min $pin]]
}
puts "vt: $swaps cells made slower at [dict size $ends] endpoints"
report_slacks after

write_db $::env(VT_OUTPUT)
