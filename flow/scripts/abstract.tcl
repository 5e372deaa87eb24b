source flow/scripts/load.tcl
read_db $out/6_final.odb
file mkdir $out/abstract

# constraints for the views
# write_timing_model adds an input's driving cell into every arc, the clock's too, so the
# views are written without one. The scan and test enables are left free, so that the
# shift arcs exist for the top's scan mode.
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set abstract_sdc_file $out/abstract/$design.$corner.sdc
set abstract_sdc [open $abstract_sdc_file w]
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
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

# Arcs written at a sharp input edge read up to 90 ps of setup better at SS than the edges
# that the top delivers, so the data inputs are written at the slew that their pins allow,
# and the clock pins at the slew of the top's line buffers.
set clock_ports [get_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact [lmap clock_port $clock_ports {get_name $clock_port}] [get_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set abstract_input_slew_ps 80.0
set abstract_clock_slew_ps 20.0
set_input_transition $abstract_input_slew_ps $data_inputs
set_input_transition $abstract_clock_slew_ps $clock_ports
set model $out/abstract/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# The writer leaves out the 5% derate, which at SS is about 20 ps of a check at the bank
# inputs. Every setup and hold check keeps twice the derate of the mean clock insertion,
# taking the data path as long as the clock path, and every input pin carries the slew that
# the model was written at as its limit, so that the top's repair holds its edges to it.
set insertion 0.0
foreach clock [all_clocks] {
  set insertion [expr {max($insertion, [mean_clock_arrival [get_name $clock]])}]
}
set check_margin [expr {2 * $derate_cells * $insertion}]
set source [open $model]
set text [read $source]
close $source
set checks 0
set lines {}
set check ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  }
  if {[regexp {timing_type : (setup|hold)_} $line]} {
    set check constraint
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  }
  if {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);\s*)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value + $check_margin}] $tail]
    incr checks
  }
  lappend lines $line
  if {[regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend lines "${indent}max_transition : $abstract_input_slew_ps;"
  }
}
if {!$checks} {
  error "abstract: no setup or hold check found in $model"
}
set sink [open $model w]
puts -nonewline $sink [join $lines "\n"]
close $sink
puts [format "abstract: %s, %d checks with %.1f ps of margin, inputs at %.0f ps" $corner $checks $check_margin \
  $abstract_input_slew_ps]

# insertion delay of the channel's own tree, for the top's tree
set latency [open $out/abstract/${design}_$corner.latency w]
foreach clock [all_clocks] {
  puts $latency [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $latency

if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
