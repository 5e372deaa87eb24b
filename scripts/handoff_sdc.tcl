set design $::env(DESIGN)
set mode $::env(MODE)
source flow/settings/common.tcl
source $platform_dir/liberty_suppressions.tcl
read_db $::env(DATABASE)

# libraries of the slow and fast corners, with the macros' own views
# A scene takes its corner's libraries by name. The SRAM has a typical view only, which
# both corners read.
set corner_liberty {}
foreach corner {SS FF} {
  set files [corner_libs $corner]
  foreach block $hard_blocks {
    lappend files $::env(BUILD_DIR)/$block/abstract/${block}_$corner.lib
  }
  foreach file $files {
    set known [lmap library [get_libs -quiet *] {get_name $library}]
    read_liberty $file
    foreach library [get_libs *] {
      if {[get_name $library] ni $known} {
        dict lappend corner_liberty $corner [get_name $library]
      }
    }
  }
}
read_liberty $sram_lib
set_mode $mode
foreach {scene corner} {slow SS fast FF} {
  dict lappend corner_liberty $corner [get_name [get_libs $sram_master]]
  define_scene $scene -mode $mode -liberty [dict get $corner_liberty $corner]
}

# The port budgets count from the mean clock arrival on extracted parasitics, so these are
# read before the constraints.
foreach {scene corner} {slow SS fast FF} {
  read_spef -corner $scene $::env(SPEF_DIR)/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUTPUT)
