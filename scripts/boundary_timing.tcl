# Run by sta from the project's root with the inputs of flat_timing.tcl, and CHANNEL_ABSTRACT
# (build/tfc_channel/abstract) or CHANNEL_LIB, the channel's max view for every corner read,
# whose min view (_min.lib beside it) serves the early delays.

proc fail {message} {
  global view mode corner
  set check [expr {[info exists view] ? "boundary_timing_$view" : "boundary_timing"}]
  puts "$check: FAIL [expr {[info exists corner] ? "$mode $corner: " : ""}]$message"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set reports [setting REPORTS build/reports]
set threads [setting THREADS 1]
file mkdir $reports

set channels {u_channel0 u_channel1 u_channel2 u_channel3}
set classes {
  bank {bank_*}
  cfg {cfg_*}
  fetch_fill {fetch_* fill_*}
  write {wr_* wrsp_*}
}
set path_count 20
set limit 10.0

proc data_file {view mode corner} {
  return $::reports/boundary_timing_${view}_${mode}_$corner.data
}

proc is_slack {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc point {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# the worst path of a search, as {slack startpoint endpoint}
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![is_slack $slack]} {
    return {}
  }
  return [list $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# driver
if {![info exists ::env(VIEW)]} {
  source scripts/flat_sessions.tcl
  set modes [setting MODES "func shift"]
  set corners [setting CORNERS "SS FF"]
  set cases {}
  foreach mode $modes {
    foreach corner $corners {
      lappend cases [list $mode $corner]
      foreach view {flat abstract} {
        file delete [data_file $view $mode $corner]
      }
    }
  }

  # The abstract sessions look up the paths that the flat sessions chose, so they run after.
  set failed 0
  foreach view {flat abstract} {
    set ::env(VIEW) $view
    incr failed [run_sessions boundary_timing_$view [info script] $cases $reports]
  }
  unset ::env(VIEW)

  # comparison
  puts ""
  puts "difference: slack on the abstract less the flat slack, in ps; slew: flat, at the pin"
  set verdicts {}
  foreach {class patterns} $classes {
    dict set verdicts $class {paths 0 over 0 worst {} missing 0}
  }
  foreach case $cases {
    lassign $case mode corner
    set tables {}
    foreach view {flat abstract} {
      set file [data_file $view $mode $corner]
      if {![file isfile $file]} {
        puts "boundary_timing: FAIL $mode $corner: no $view data"
        incr failed
        continue
      }
      set handle [open $file]
      foreach line [split [read $handle] \n] {
        if {$line eq ""} {
          continue
        }
        if {[catch {lindex $line 0} kind] || $kind ni {path pins}} {
          puts "boundary_timing: FAIL $mode $corner: line not read in $file: $line"
          incr failed
          continue
        }
        if {$kind eq "pins"} {
          lassign $line kind class check count pin slack
          dict set tables "$view summary $class $check" [list $count $pin $slack]
        } else {
          lassign $line kind class check pin top channel slack slew
          dict lappend tables "$view $class $check" [list $pin $top $channel $slack $slew]
        }
      }
      close $handle
    }
    foreach {class patterns} $classes {
      foreach check {setup hold} {
        set section "$class $mode $corner $check"
        if {![dict exists $tables "flat $class $check"] || ![dict exists $tables "abstract $class $check"]} {
          puts "boundary_timing: FAIL $section: section missing"
          dict set verdicts $class missing [expr {[dict get $verdicts $class missing] + 1}]
          continue
        }
        set flat_rows [dict get $tables "flat $class $check"]
        set abstract_rows [dict get $tables "abstract $class $check"]
        puts ""
        puts "$section"
        foreach view {flat abstract} {
          if {[dict exists $tables "$view summary $class $check"]} {
            lassign [dict get $tables "$view summary $class $check"] count pin slack
            puts [format "  %-8s worst of %d timed pins %.1f ps at %s" $view $count $slack $pin]
          }
        }
        puts [format "  %-28s %-48s %7s %8s %8s %10s" pin "top register" slew flat abstract difference]
        foreach flat_row $flat_rows abstract_row $abstract_rows {
          lassign $flat_row pin top channel flat_slack slew
          lassign $abstract_row abstract_pin abstract_top abstract_channel abstract_slack
          set register [regsub {/[^/]+$} $top {}]
          if {$abstract_pin ne $pin || $abstract_top ne $top || ![is_slack $abstract_slack]} {
            puts [format "  %-28s %-48s %7.1f %8.1f %8s %10s" $pin $register $slew $flat_slack none none]
            dict set verdicts $class missing [expr {[dict get $verdicts $class missing] + 1}]
            continue
          }
          set difference [expr {$abstract_slack - $flat_slack}]
          puts [format "  %-28s %-48s %7.1f %8.1f %8.1f %10.1f" $pin $register $slew $flat_slack \
            $abstract_slack $difference]
          dict with verdicts $class {
            incr paths
            if {abs($difference) > $limit} {
              incr over
            }
            if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
              set worst [list $difference $pin "$mode $corner $check"]
            }
          }
        }
      }
    }
  }

  puts ""
  foreach {class patterns} $classes {
    dict with verdicts $class {
      if {$paths == 0} {
        puts "boundary_timing: FAIL $class: no path compared"
        incr failed
        continue
      }
      lassign $worst difference pin where
      set line [format "%s: %d paths, %d differ by more than %.0f ps, largest %.1f ps at %s (%s)" \
        $class $paths $over $limit $difference $pin $where]
      if {$missing} {
        append line ", $missing sections or paths missing"
      }
      set ok [expr {$over == 0 && $missing == 0}]
      puts "boundary_timing: [expr {$ok ? "PASS" : "FAIL"}] $line"
      incr failed [expr {!$ok}]
    }
  }
  exit [expr {$failed > 0}]
}

# one view at one mode and corner
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set annotation_report $reports/boundary_timing_${view}_${mode}_$corner.annotation.txt
set items 0

if {$view eq "flat"} {
  source scripts/flat_load.tcl
} elseif {$view eq "abstract"} {
  set sdc [setting SDC constraints/tfc_top.$mode.sdc]
  set top_netlist [setting TOP_NETLIST build/tfc_top/6_final.v]
  set top_spef [setting TOP_SPEF build/tfc_top/6_final.spef]
  set channel_lib [setting CHANNEL_LIB [setting CHANNEL_ABSTRACT build/tfc_channel/abstract]/tfc_channel_$corner.lib]
  set channel_min_lib [regsub {\.lib$} $channel_lib _min.lib]
  foreach path [list $sdc $top_netlist $top_spef $channel_lib $channel_min_lib] {
    if {![file isfile $path]} {
      fail "no file $path"
    }
  }
  set design tfc_top
  source flow/settings/common.tcl
  sta::set_thread_count $threads
  foreach lib [concat [corner_libs $corner] [list $sram_lib]] {
    if {![file isfile $lib]} {
      fail "no Liberty $lib"
    }
    read_liberty $lib
  }
  read_liberty -max $channel_lib
  read_liberty -min $channel_min_lib
  read_verilog $top_netlist
  if {![link_design tfc_top]} {
    fail "tfc_top does not link"
  }
  foreach instance $channels {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell liberty_cell] eq ""} {
      fail "$instance has no Liberty view"
    }
  }
  read_spef $top_spef
  set ::clock_tree_built [setting CLOCK_TREE_BUILT 1]
  read_sdc $sdc

  # a driver without parasitics only on a net without loads
  report_parasitic_annotation -report_unannotated > $annotation_report
  set file [open $annotation_report]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "parasitic annotation not read from $annotation_report"
  }
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      fail "driver $name has loads and no parasitics"
    }
  }
  puts "boundary_timing_abstract: note: channel views $channel_lib and $channel_min_lib"
} else {
  fail "view $view is not flat or abstract"
}

# The flat slack of a channel pin is the worst of the leaf pins on its net beyond it: the
# channel's own loads of an input, the top's loads of an output.
proc beyond {pin} {
  set inside [string range [get_full_name $pin] 0 [string first / [get_full_name $pin]]]
  set input [expr {[get_property $pin direction] eq "input"}]
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [[$pin term] net]
  }
  set found {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set leaf [$iterator next]
    if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} {
      continue
    }
    if {[string equal -length [string length $inside] $inside [get_full_name $leaf]] == $input} {
      lappend found $leaf
    }
  }
  $iterator finish
  return $found
}

proc pin_figure {pin property} {
  global view
  set pins [expr {$view eq "flat" ? [beyond $pin] : [list $pin]}]
  set figure {}
  foreach leaf $pins {
    set value [get_property $leaf $property]
    if {![is_slack $value]} {
      continue
    }
    if {$figure eq "" || ([string match slack* $property] ? $value < $figure : $value > $figure)} {
      set figure $value
    }
  }
  return $figure
}

# chosen paths of the flat view
set chosen {}
if {$view eq "abstract"} {
  set file [data_file flat $mode $corner]
  if {![file isfile $file]} {
    fail "no flat data in $file"
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "path"} {
      lassign $line kind class check pin top
      dict lappend chosen "$class $check" [list $pin $top]
    }
  }
  close $handle
}

set output [open [data_file $view $mode $corner].part w]
foreach {class patterns} $classes {
  set pins {}
  foreach instance $channels {
    foreach pattern $patterns {
      set found [get_pins -quiet $instance/$pattern]
      if {![llength $found]} {
        fail "no pin $instance/$pattern"
      }
      lappend pins {*}$found
    }
  }

  foreach {check delay} {setup max hold min} {
    set timed {}
    foreach pin $pins {
      set slack [pin_figure $pin slack_$delay]
      if {$slack ne ""} {
        lappend timed [list [get_full_name $pin] $slack]
      }
    }
    if {![llength $timed]} {
      puts "boundary_timing_$view: FAIL $mode $corner $class $check: no timed pin"
      incr items
      continue
    }
    set timed [lsort -real -index 1 $timed]
    puts $output [list pins $class $check [llength $timed] {*}[lindex $timed 0]]

    set rows 0
    set wanted 0
    if {$view eq "flat"} {
      set wanted [expr {min($path_count, [llength $timed])}]
      foreach entry [lrange $timed 0 [expr {$path_count - 1}]] {
        set name [lindex $entry 0]
        set pin [get_pins $name]
        set path [worst $delay -through $pin]
        if {$path eq ""} {
          continue
        }
        lassign $path slack start end
        set input [expr {[get_property $pin direction] eq "input"}]
        set top [expr {$input ? $start : $end}]
        set channel [expr {$input ? $end : $start}]
        set slew [pin_figure $pin slew_$delay]
        puts $output [list path $class $check $name $top $channel $slack [expr {$slew eq "" ? 0 : $slew}]]
        incr rows
      }
    } elseif {[dict exists $chosen "$class $check"]} {
      set wanted [llength [dict get $chosen "$class $check"]]
      foreach entry [dict get $chosen "$class $check"] {
        lassign $entry name top
        set pin [get_pins -quiet $name]
        set path {}
        if {$pin ne "" && [get_property $pin direction] eq "input"} {
          # the flat startpoint names the register's output pin, so the search starts at the register
          set register [regsub {/[^/]+$} $top {}]
          set start [expr {$register eq $top ? [get_ports -quiet $top] : [get_cells -quiet $register]}]
          if {$start ne ""} {
            set path [worst $delay -from $start -to $pin]
          }
        } elseif {$pin ne "" && [point $top] ne ""} {
          set path [worst $delay -through $pin -to [point $top]]
        }
        if {$path eq ""} {
          puts $output [list path $class $check $name $top {} none 0]
          continue
        }
        lassign $path slack
        puts $output [list path $class $check $name $top [get_full_name $pin] $slack 0]
        incr rows
      }
    }
    set ok [expr {$rows > 0 && $rows == $wanted}]
    puts "boundary_timing_$view: [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $class $check: $rows of $wanted paths"
    incr items
  }
}
close $output
file rename -force [data_file $view $mode $corner].part [data_file $view $mode $corner]
puts "boundary_timing_$view: items $items"
