# fill
# Plain filler only, since decap cells added after routing can break spacing to the wires.
# Each threshold voltage's rows take their own filler.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# The platform gives M8 and M9 no resistance, and the grid's own drop analysis needs one.
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}

# ECO after routing
# Three rounds, each on an extraction of the one before it (flow.mk reads the next line).
set eco_rounds 3
# The first routed top read hold 26 ps short at FF on extracted parasitics at 808 endpoints,
# mostly SRAM and gated-register inputs, whose clock lines are wire-bound and so relatively
# later at FF than the cell-bound register trees. Each such endpoint takes up to four hold
# cells while setup keeps 25 ps, each the strongest that leaves setup its margin. The fourth
# routed top's ECO, with two cells and 40 ps, left beat_data registers 0.5 to 8.8 ps short
# with over 600 ps of setup, and bank address inputs 5 to 14 ps short in shift with 30 to
# 60 ps of setup.
set eco_setup_margin_ps 8
set eco_hold_margin_ps 3
set eco_hold_buffer {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set eco_hold_buffer_count 4
set eco_hold_buffer_setup_ps 25
# No pin is named: the later rounds read the patched wires. Sign-off of the release
# build read bank 6's addr_in[6] 2.4 ps short of hold at FF, where the ECO had read 3.4 ps
# over before its own changes; the endpoints that the ECO left alone read up to 5.8 ps worse
# on the final wires than on the routed ones, and 19 of them under 3 ps.
set eco_hold_pins {}
set eco_pin_hold_buffer BUFx2_ASAP7_75t_R

# Slew and capacitance are repaired once more on the extracted wires.
set eco_design_repair_options {-slew_margin 5}

# no pins to route again
set eco_reroute_pins {}

# clock lines on extracted wires (eco_clock.tcl)
# Each round reads the held lines on its extraction at SS alone; the first takes pads out of a line
# that is over its limit; the later rounds read the new wires and mend the data paths.
set eco_clock_round 1
# A channel keeps 85 ps of hold uncertainty from clk_core to clk_mem at every corner. On the
# release build's top, read flat without derates, channel 1's clk_mem pin lagged its clk_core
# pin by 86 ps at SS and 56 ps at FF and its crossings held; channel 2's lagged by 105 and 66
# ps and missed hold by 15.5 ps at FF. A lag of 70 ps at SS leaves about 8 ps at FF.
set eco_clock_block_pins {clk_core clk_mem}
set eco_clock_block_lag_ps 70.0
# clk_mem_out: the plan's window is 160 to 240 ps at SS and 80 to 120 ps at FF. Its line has
# one pad, and its port driver is a BUFx2, which took 49 ps at SS into the port's load.
set eco_clock_forwarded {clk_mem_out {clock clk_mem ports m_axi_* min 170.0 driver BUFx12_ASAP7_75t_L}}
# A pad taken out of a line, or added, is counted at 22 ps at SS: the rebuilt top's first
# round took out 8 pads, which gave 21.8 to 25.7 ps each.
set eco_clock_pad_ps 22.0
# The banks are aimed 20 ps ahead of the flops' target by the tree stage, which reads them at
# their last buffer. Read at the pin on the routed wires, the banks lagged the top's flops'
# mean by 53 to 59 ps (banks 0 to 2) and 70 to 77 ps (banks 3 to 7) at SS, and bank 4 set
# clk_core's skew (102.1 ps against 100, flat). One pad (about 25 ps) out of each of the
# later five keeps the bank inputs' setup margin: the routed top's worst bank input kept 40 ps
# at SS, behind the hold cells that the late banks had needed.
set eco_clock_macro_pins {clk clk_core 60.0}
