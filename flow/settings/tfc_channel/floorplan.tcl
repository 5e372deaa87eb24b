# outline
# Fixed at RTL freeze from 62% starting utilization with scan, 1:1.6, in whole rows and sites.
set die_width 90.72
set die_height 56.70
set core_utilization 0.62
set utilization_tolerance 0.02
set utilization_range [list [expr {$core_utilization - $utilization_tolerance}] [expr {$core_utilization + $utilization_tolerance}]]
set core_margin 1.08
set macro_halo 2
set macro_count 0
set macro_orientations {}

# layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layers {M3 M5}
set pin_sides {* north}

# Pin groups along the north edge, west to east, each with its share of the edge. Pins stand
# on every fourth M3 and M5 track, about 12 a micron, so the write port needs two thirds of
# the edge and takes the east end beside the clk_mem logic. The bank read port comes as close
# to the middle as that leaves.
set pin_pitch_tracks 4
set pin_groups {
  config  0.105 {cfg_*}
  test    0.030 {scan_* test_mode}
  core    0.020 {clk_core core_rst}
  bank    0.145 {bank_*}
  mem     0.015 {clk_mem mem_rst}
  fetch   0.045 {fetch_* fill_*}
  write   0.640 {wr_* wrsp_*}
}

# scan swap
# The channel has no synchronizer of its own, so every flop is scanned.
set scan_exclude {}
