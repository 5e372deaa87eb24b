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
