set design $::env(DESIGN)
set out $::env(OUT_DIR)
source flow/settings/common.tcl
file mkdir $out/reports

set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach block $hard_blocks {
  read_lef $::env(BUILD_DIR)/$block/abstract/$block.lef
}

# Liberty of each corner, with the macros' own views
# The SRAM has a typical view only, which both corners read. corner_liberty names the
# libraries of a corner's late delays, corner_liberty_min those of its early delays, which
# take a block's min view in place of its max view.
set corner_liberty {}
set corner_liberty_min {}
foreach corner {SS FF} {
  set files {}
  foreach file [corner_libs $corner] {
    lappend files $file both
  }
  foreach block $hard_blocks {
    lappend files $::env(BUILD_DIR)/$block/abstract/${block}_$corner.lib max \
      $::env(BUILD_DIR)/$block/abstract/${block}_${corner}_min.lib min
  }
  foreach {file role} $files {
    set known [lmap library [get_libs -quiet *] {get_name $library}]
    read_liberty $file
    foreach library [get_libs *] {
      if {[get_name $library] ni $known} {
        if {$role ne "min"} {
          dict lappend corner_liberty $corner [get_name $library]
        }
        if {$role ne "max"} {
          dict lappend corner_liberty_min $corner [get_name $library]
        }
      }
    }
  }
}
read_liberty $sram_lib
foreach corner {SS FF} {
  dict lappend corner_liberty $corner [get_name [get_libs $sram_master]]
  dict lappend corner_liberty_min $corner [get_name [get_libs $sram_master]]
}

# the arguments of define_scene for a corner's libraries
proc scene_liberty {corner} {
  global corner_liberty corner_liberty_min
  return [list -liberty_min [dict get $corner_liberty_min $corner] -liberty_max [dict get $corner_liberty $corner]]
}

# slow and fast scenes of one mode
# The main mode's scenes are named slow and fast, a further mode's after the mode. A scene
# takes its corner's libraries by their names, which do not always follow the file names.
proc define_mode_scenes {mode {prefix ""}} {
  set_mode $mode
  foreach {scene corner} {slow SS fast FF} {
    define_scene $prefix$scene -mode $mode {*}[scene_liberty $corner]
  }
}
define_mode_scenes func

# A stage that repairs further modes asks for their scenes here, since the parasitics
# estimate sizes its tables by the scenes that exist when wire RC is first set.
if {[info exists further_modes]} {
  foreach mode $further_modes {
    define_mode_scenes $mode ${mode}_
  }
}
sta::set_cmd_scene [sta::find_scene slow]

# constraints of a further mode
# The port budget helper resolves every clock that it meets at a register in the command
# mode, and keeps one record of referenced input delays for the session. While a further
# mode is read, a clock of the main mode is therefore looked up there, and the record
# starts empty, since the delays of two modes never replace each other. Wire RC is left as
# the main mode set it.
proc read_mode {mode sdc_file} {
  global derate_cells derate_nets
  if {[sta::find_scene ${mode}_slow] eq "NULL"} {
    define_mode_scenes $mode ${mode}_
  }
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  rename ::sta::find_clock ::sta::find_clock_of_mode
  proc ::sta::find_clock {name} {
    set clock [::sta::find_clock_of_mode $name]
    if {$clock eq "NULL"} {
      set scene [sta::cmd_scene]
      sta::set_cmd_scene [sta::find_scene slow]
      set clock [::sta::find_clock_of_mode $name]
      sta::set_cmd_scene [sta::find_scene $scene]
    }
    return $clock
  }
  set main_record {}
  if {[info exists ::clock_arrival::referenced]} {
    set main_record $::clock_arrival::referenced
    set ::clock_arrival::referenced {}
  }
  try {
    uplevel #0 [list read_sdc $sdc_file]
    foreach {kind margin} [list -cell_delay $derate_cells -net_delay $derate_nets] {
      set_timing_derate -early $kind [expr {1.0 - $margin}]
      set_timing_derate -late $kind [expr {1.0 + $margin}]
    }
  } finally {
    set ::clock_arrival::referenced $main_record
    rename ::sta::find_clock {}
    rename ::sta::find_clock_of_mode ::sta::find_clock
    sta::set_cmd_scene [sta::find_scene slow]
  }
}
