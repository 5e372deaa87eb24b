set design $::env(DESIGN)
set corner $::env(CORNER)
source flow/settings/common.tcl
source $platform_dir/liberty_suppressions.tcl
read_db $::env(DATABASE)

# libraries of one corner
# Several corners in one session would give every view the slow delays.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
foreach block $hard_blocks {
  read_liberty -max $::env(BUILD_DIR)/$block/abstract/${block}_$corner.lib
  read_liberty -min $::env(BUILD_DIR)/$block/abstract/${block}_${corner}_min.lib
}

# constraints for the model
# write_timing_model adds an input's driving cell into every arc, the clock's too, so the
# model is written without one. A clock defined on an output port gives arcs that start at
# that output, so the forwarded clocks are left out too. The mode's case analysis stays, and
# each mode has a model of its own.
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set model_sdc_file $::env(WORK_DIR)/$design.$::env(MODE).$corner.sdc
set model_sdc [open $model_sdc_file w]
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    continue
  }
  if {[regexp {^\s*create_generated_clock\M.*-name\s+clk_\w+_out\M} $line]} {
    continue
  }
  puts $model_sdc $line
}
close $model_sdc

# A load set after the parasitics is timed wrongly, so they are read again after the constraints.
set spef $::env(SPEF_DIR)/${design}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $model_sdc_file
read_spef $spef

# the model carries no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(OUTPUT)]] -cell_name $design $::env(OUTPUT)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
