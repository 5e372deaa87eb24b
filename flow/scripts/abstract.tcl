source flow/scripts/load.tcl
read_db $out/6_final.odb
file mkdir $out/abstract

# constraints for the views
# write_timing_model adds an input's driving cell into every arc, the clock's too, so the
# views are written without one. The scan and test enables are left free, so that the
# shift arcs exist for the top's scan mode. The writer sets the port delays aside, and the
# inputs' are left out, so that the derate readings below launch at the ideal clock edge.
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set abstract_sdc_file $out/abstract/$design.$corner.sdc
set abstract_sdc [open $abstract_sdc_file w]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_input_delay)\M} $line]} {
    continue
  }
  if {[regexp {^\s*set_case_analysis\M.*\m(scan_en|test_mode)\M} $line]} {
    continue
  }
  puts $abstract_sdc $line
}
close $abstract_sdc
set ::clock_tree_built 1
read_sdc $abstract_sdc_file
read_spef $out/6_final.spef

# The model carries no source latency. Corners are written one a session, since several
# loaded corners give every view the slow clock-to-output.
set_clock_latency -source 0 [all_clocks]

set clock_names [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set clock_ports [get_ports $clock_names]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}

# Views
# - Each setup and hold check is a table over the data pin's slew, from one model written
#   at each slew of check_slews_ps, since a check's path inside the channel depends on the
#   edge that the top delivers. The clock pins are written at the slew of the top's line
#   buffers.
# - The writer sets the 5% derate aside. Each check gets, per pin and clock, the slack
#   without the derate less the slack with it, with the input launched at the ideal clock
#   edge: the derate of that pin's own data path and clock tree inside the channel.
# - A clocked output's arc is the nominal late arrival at the pin, which the top derates
#   itself. The min view (tfc_channel_CORNER_min.lib, library tfc_channel_CORNER_min) holds
#   the nominal early arrival instead, and the top reads it for min delays, so that hold at
#   the channel's outputs is not read on the late arrival. Both views have the same arcs;
#   only the output arcs' values differ.
# - The input-to-output arcs (test_mode to the scan outputs) keep the writer's late delay in
#   both views.
set check_slews_ps {5 10 20 40 80 120}
set abstract_input_slew_ps 80.0
set abstract_clock_slew_ps 20.0
set_input_transition $abstract_clock_slew_ps $clock_ports

# the checks of one model, as {pin clock check edge} -> value, and the model's text
proc read_checks {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  set pin ""
  set related ""
  set type ""
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {related_pin : "?([^";]+)"?;} $line -> related]} {
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
    } elseif {[regexp {timing_type :} $line]} {
      set type ""
    } elseif {$type ne "" && [regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$type ne "" && [regexp {^\s*values\("([-0-9.eE]+)"\);} $line -> value]} {
      dict set values [list $pin $related $type $edge] $value
    }
  }
  return [list $values $text]
}

set check_tables {}
set model_text ""
foreach slew $check_slews_ps {
  set_input_transition $slew $data_inputs
  set file $out/abstract/${design}_${corner}_slew$slew.lib
  write_timing_model -library_name ${design}_$corner $file
  lassign [read_checks $file] values text
  file delete $file
  if {![dict size $values]} {
    error "abstract: no setup or hold check in the model at $slew ps"
  }
  dict for {key value} $values {
    dict lappend check_tables $key $value
  }
  if {$slew == $abstract_input_slew_ps} {
    set model_text $text
  }
}
if {$model_text eq ""} {
  error "abstract: $abstract_input_slew_ps ps is not among the check slews"
}
set_input_transition $abstract_input_slew_ps $data_inputs

# insertion delay of the channel's own tree, for the top's tree
set latency [open $out/abstract/${design}_$corner.latency w]
foreach clock [all_clocks] {
  puts $latency [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $latency

set check_keys [lsort -unique [lmap key [dict keys $check_tables] {lrange $key 0 2}]]
set output_keys {}
set related ""
foreach line [split $model_text "\n"] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {related_pin : "?([^";]+)"?;} $line -> related]} {
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    lappend output_keys [list $pin $related]
  }
}
set output_keys [lsort -unique $output_keys]

proc worst_slack {args} {
  set paths [find_timing_paths -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e9 ? $slack : ""}]
}

proc output_arrival {pin clock delay edge} {
  set paths [find_timing_paths -path_delay $delay -from [get_clocks $clock] -${edge}_to [get_ports $pin]]
  if {![llength $paths]} {
    return ""
  }
  set start [get_property [lindex $paths 0] startpoint]
  if {[get_ports -quiet [get_full_name $start]] ne ""} {
    error "abstract: the $delay path to $pin starts at the input [get_full_name $start]"
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

proc check_slacks {} {
  global check_keys
  set slacks {}
  foreach key $check_keys {
    lassign $key pin clock check
    set slack [worst_slack -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -from [get_ports $pin] -to [get_clocks $clock]]
    if {$slack eq ""} {
      error "abstract: no $check path from $pin to $clock"
    }
    dict set slacks $key $slack
  }
  return $slacks
}

# inputs launched at the ideal edge of each clock
set first 1
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock {*}[expr {$first ? {} : {-add_delay}}] $data_inputs
  set first 0
}
set derated [check_slacks]
unset_timing_derate
set nominal [check_slacks]
set check_derate {}
foreach key $check_keys {
  dict set check_derate $key [expr {[dict get $nominal $key] - [dict get $derated $key]}]
}
# the outputs' arrivals from the channel's registers alone
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $data_inputs
}
set output_shift {}
foreach key $output_keys {
  lassign $key pin clock
  foreach edge {rise fall} {
    set late [output_arrival $pin $clock max $edge]
    set early [output_arrival $pin $clock min $edge]
    if {$late eq "" || $early eq ""} {
      error "abstract: no $edge path from $clock to $pin"
    }
    dict set output_shift [list $pin $clock $edge] [expr {$early - $late}]
  }
}

# one view from the model at the input slew limit; delay max or min
proc write_view {file delay} {
  global model_text check_tables check_derate output_shift check_slews_ps abstract_input_slew_ps
  set lines {}
  set pin ""
  set related ""
  set kind ""
  set type ""
  set edge ""
  set table ""
  foreach line [split $model_text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
      set related ""
    } elseif {[regexp {related_pin : "?([^";]+)"?;} $line -> related]} {
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
      set kind check
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set kind output
    } elseif {[regexp {timing_type :} $line]} {
      set kind ""
    }
    if {$kind eq "check" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest]} {
      set line "$indent${edge}_constraint(check_slew)$rest"
      set table check
    } elseif {$kind eq "output" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set table output
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$table eq "check" && [regexp {^(\s*)values\(} $line -> indent]} {
      set derate [dict get $check_derate [list $pin $related $type]]
      set row [lmap value [dict get $check_tables [list $pin $related $type $edge]] {
        format %.5f [expr {$value + $derate}]
      }]
      set line "${indent}values(\"[join $row {, }]\");"
      set table ""
    } elseif {$table eq "output" && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head row tail]} {
      set shift [expr {$delay eq "min" ? [dict get $output_shift [list $pin $related $edge]] : 0.0}]
      set row [lmap value [split $row ","] {format %.5f [expr {[string trim $value] + $shift}]}]
      set line "$head[join $row {, }]$tail"
      set table ""
    }
    if {[regexp {^(\s*)lu_table_template\(} $line -> indent] && ![info exists template_written]} {
      lappend lines "${indent}lu_table_template(check_slew) \{" \
        "${indent}  variable_1 : constrained_pin_transition;" \
        "${indent}  index_1(\"[join [lmap slew $check_slews_ps {format %.5f $slew}] {, }]\");" \
        "${indent}\}"
      set template_written 1
    }
    if {$delay eq "min" && [regexp {^(\s*library\s*\(\s*"?)([^")]+)("?\s*\).*)$} $line -> head name tail]} {
      set line "$head${name}_min$tail"
    }
    lappend lines $line
    # every input pin carries the slew limit, so that the top's repair holds its edges to it
    if {[regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend lines "${indent}max_transition : $abstract_input_slew_ps;"
    }
  }
  if {![info exists template_written]} {
    error "abstract: no table template in the model"
  }
  set sink [open $file w]
  puts -nonewline $sink [join $lines "\n"]
  close $sink
}
write_view $out/abstract/${design}_$corner.lib max
write_view $out/abstract/${design}_${corner}_min.lib min

set derates [dict values $check_derate]
set shifts [dict values $output_shift]
puts [format "abstract: %s, %d checks at %d slews, derate %.1f to %.1f ps; %d output arcs, early less late %.1f to %.1f ps" \
  $corner [llength $check_keys] [llength $check_slews_ps] [tcl::mathfunc::min {*}$derates] \
  [tcl::mathfunc::max {*}$derates] [llength $output_keys] [tcl::mathfunc::min {*}$shifts] \
  [tcl::mathfunc::max {*}$shifts]]

if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
