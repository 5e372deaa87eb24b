# fill
# Plain filler only, since decap cells added after routing can break spacing to the wires.
# Each threshold voltage's rows take their own filler.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# supply layers without resistance, none up to M6
set supply_layer_rc {}

# ECO after routing
# Margins on extracted parasitics. Sign-off read setup 8 ps worse than the final stage on
# the first routed channel.
set eco_setup_margin_ps 8
set eco_hold_margin_ps 3
# No hold buffers are added after routing. The flow's shift view reads hold about 20 ps
# worse than sign-off at FF, and 177 buffers placed on that view cost 23 ps of setup once
# their nets were routed.
set eco_hold_buffer ""
set eco_hold_buffer_count 0
set eco_hold_buffer_setup_ps 40

# Sign-off read the first six inputs, into registers behind clock gates, 0.8 ps short of
# hold to 1.9 ps over in shift at FF, where the flow's own shift view is too pessimistic to
# judge them. The ECO read the next two write-queue inputs 3.8 and 0.6 ps short in func at
# FF with no swap left, and sign-off read the other four 0 to 3.0 ps short there and the
# five bank-reader inputs 0.1 to 1.2 ps short in shift at FF. Each gets a buffer ahead of
# its pin.
set eco_hold_pins {
  u_ctrl.height[10]_reg/D
  u_ctrl.width[8]_reg/D
  u_ctrl.height[0]_reg/D
  destination2[26]_reg/D
  u_ctrl.source_low[16]_reg/D
  u_ctrl.source_low[19]_reg/D
  u_write_queue.g_group[3].spare_store[464]_reg/D
  u_write_queue.g_group[0].spare_store[70]_reg/D
  u_write_queue.g_group[3].spare_store[406]_reg/D
  u_write_queue.g_group[0].spare_store[85]_reg/D
  u_write_queue.g_group[2].spare_store[337]_reg/D
  u_write_queue.g_group[0].spare_store[19]_reg/D
  u_bank_reader.word_data[57]_reg/D
  u_bank_reader.word_data[60]_reg/D
  u_bank_reader.word_data[37]_reg/D
  u_bank_reader.word_valid_reg/D
  u_bank_reader.word_data[64]_reg/D
}
set eco_pin_hold_buffer BUFx2_ASAP7_75t_R

# Five clock gate enables read 320.4 ps of slew at SS against 320 on the extracted wires,
# so slew is repaired once more there.
set eco_design_repair_options {-slew_margin 5}

# The ECO's detailed route stopped twice on this pin (DRT-1231, no access point), so its net
# is routed again with the patch.
set eco_reroute_pins {lane_data[70]_reg/SE}
