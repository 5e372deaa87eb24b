# tree
# SLVT buffers take about a fifth off the insertion, and the top's reach to the channel
# follows it.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_options {}

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5 at 19.
set clock_wire_layer M5

# Flat timing reads hold inside the block 4 to 6 ps worse than the block alone, so the
# block keeps 5 ps. Setup keeps 20 ps, the gap between the flow's placement parasitics
# and the extracted ones.
set hold_margin_ps 5
set setup_margin_ps 20
set shift_hold_margin_ps 5
set setup_repair_options {}
set hold_repair_options {-max_buffer_percent 30}

# hold cells
# Crossings from clk_core to clk_mem keep the top's share of skew as hold margin, up to
# 85 ps at FF, which takes about eight BUFx2 and two of the kit's hold cells. The platform
# bars every xp cell, and the channel frees the hold cells as the top does.
# Stages that read these settings before the libraries find no list yet.
if {[info exists dont_use_cells]} {
  set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *xp*_ASAP7*]
  lappend dont_use_cells *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
    AOI31xp67_* INVxp67_* NAND2xp67_* NOR2xp67_* OAI31xp67_*
}

# the channel has no clock structure of its own beyond the tree
set cts_prepare {}
set cts_finish {}

# The bank read inputs have little setup slack in func and need hold in shift, so both
# modes are repaired together after the tree.
set repair_modes {func shift}
