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

# Registers that sign-off reads short of hold with no swap left get a buffer ahead of
# their pin, named here for the layout that needs them. On the present layout the ECO read
# these write-queue inputs -3.4 to 2.5 ps at FF in func, under its 3 ps margin, with no
# swap left and over 450 ps of setup, and sign-off read the first two 3.3 and 1.4 ps short
# and the next two 0.6 ps over.
set eco_hold_pins {
  u_write_queue.g_group[3].spare_store[485]_reg/D
  u_write_queue.g_group[2].spare_store[341]_reg/D
  u_write_queue.g_group[3].spare_store[483]_reg/D
  u_write_queue.g_group[0].spare_store[70]_reg/D
  u_write_queue.g_group[3].spare_store[481]_reg/D
  u_write_queue.g_group[0].spare_store[115]_reg/D
  u_write_queue.g_group[1].spare_store[181]_reg/D
  u_write_queue.g_group[3].spare_store[484]_reg/D
  u_write_queue.g_group[2].spare_store[329]_reg/D
  u_write_queue.g_group[3].spare_store[445]_reg/D
  u_write_queue.g_group[3].spare_store[465]_reg/D
}
set eco_pin_hold_buffer BUFx2_ASAP7_75t_R

# Five clock gate enables read 320.4 ps of slew at SS against 320 on the extracted wires,
# so slew is repaired once more there.
set eco_design_repair_options {-slew_margin 5}

# Pins whose nets the ECO's detailed route must route again (DRT-1231), for the layout
# that needs them
set eco_reroute_pins {}
