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

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $setup_corner}]
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
# a block's max view serves late and its min view early delays
foreach block $hard_blocks {
  read_liberty -max $::env(BUILD_DIR)/$block/abstract/${block}_$corner.lib
  read_liberty -min $::env(BUILD_DIR)/$block/abstract/${block}_${corner}_min.lib
}
