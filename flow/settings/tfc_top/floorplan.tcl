# outline
# Fixed at RTL freeze, 2:1. The channel row with an edge margin at each end sets the width.
set die_width 420.912
set die_height 210.33
set core_margin 2.16
set edge_margin 14.0
set channel_gap 10.0
set band_height 50.0
set macro_halo 2
set macro_count 12
set utilization_range {0.0 0.5}

# macros
set channel_master tfc_channel
set channel_names {u_channel0 u_channel1 u_channel2 u_channel3}
# The banks stand in mirrored pairs (MY then R0) whose pins face a shared channel.
set sram_pair_gap 8.0
set sram_back_gap 4.0
set macro_orientations {tfc_channel {R0} fakeram_256x128 {MY R0}}

# Units in the band between banks and channels, as instance name patterns. The first write
# stages stand over the wr_* pins of channels 1 and 2 and the last stage between them. A
# stage's output register takes the name of the arbiter's wire that it drives.
set write_stage_first {
  {u_write_arbiter.u_stage01.* u_write_arbiter.pair01_beat*}
  {u_write_arbiter.u_stage23.* u_write_arbiter.pair23_beat*}
}
set write_stage_last {u_write_arbiter.u_stage_last.* u_write_arbiter.tree_beat*}
set crossbar_cells {u_bank_crossbar.*}

# layers
set signal_layers {M2 M7}
set clock_layers {M6 M7}
set pin_layers {M4 M5 M6 M7}
set north_layers {M5 M7}
set west_layers {M4 M6}
set pin_pitch_tracks 4
set pin_sides {
  m_axi_* north
  clk_mem_out north
  * west
}

# scan swap
# The reset synchronizers' first stages stay plain flops, since they sample an asynchronous
# input, and so do the dividers, whose outputs are the divided clocks.
set scan_exclude {*.sync_stage1_reg *u_clock_gen.div2_reg *u_clock_gen.div4_reg}
