# named hold buffers and rerouted pin of the channel layout of release 1.0
# The flow's channel settings carried these lists up to commit 9b9eb76, and they fit that
# layout only. On another layout a named pin can have too little setup for a buffer, and
# the ECO stage then stops. To apply them to that layout, source this file at the end of
# flow/settings/tfc_channel/final.tcl.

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

# The ECO's detailed route stopped twice on this pin (DRT-1231, no access point), so its net
# is routed again with the patch.
set eco_reroute_pins {lane_data[70]_reg/SE}
