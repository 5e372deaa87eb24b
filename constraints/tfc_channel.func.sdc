if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
# both come from the top's root muxes and rise together every 2 ns
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_mem -period 2000 [get_ports clk_mem]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The top brings clk_mem to the pins up to about 70 ps after clk_core at SS (its divider
# and the crossing budget), and the two clocks share no path below its clock port, so its
# derate on some 300 ps of line to each pin is never removed. Hold from clk_core to clk_mem
# therefore keeps 85 ps, the top's share at FF with some margin.
set_clock_uncertainty -hold 85 -from [get_clocks clk_core] -to [get_clocks clk_mem]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# test_mode at 0 keeps the scan outputs low
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 keeps every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set mem_outside [at_mean_arrival clk_mem]

# bank read, clk_core
# top: bank access 240, 8:1 select 80 and 250 of wire from the banks to the pins, 700 with margin
# channel: 270 from the pins into its input register, less uncertainty
set bank_inputs [get_ports {bank_rvalid bank_rword* bank_rdata*}]
set_input_delay {*}$core_outside -max 700 $bank_inputs
set_input_delay {*}$core_outside -min 0 $bank_inputs
# channel: 500 from its request register to the pins
# top: 500 for 50 um up to the row reader under the banks and its capture
set bank_outputs [get_ports {bank_ren bank_rslot* bank_rrow*}]
set_output_delay {*}$core_outside -max 500 $bank_outputs
set_output_delay {*}$core_outside -min 0 $bank_outputs

# configuration and core reset, clk_core
# top: register block and reset sequencer at the west edge, clock to output 60 and up to
# 430 um of buffered wire (about 250) to the east channel with four loads, 500 with margin
# channel: 500 for the address decode and the reset fanout into its own registers
set cfg_inputs [get_ports {cfg_write cfg_addr* cfg_wdata* core_rst}]
set_input_delay {*}$core_outside -max 500 $cfg_inputs
set_input_delay {*}$core_outside -min 0 $cfg_inputs
# channel: 400 for the read select behind the address register
# top: 600 for the same wire back and the channel select in the register block
set cfg_outputs [get_ports {cfg_rdata* cfg_done}]
set_output_delay {*}$core_outside -max 600 $cfg_outputs
set_output_delay {*}$core_outside -min 0 $cfg_outputs

# fetch, fill, write and write response, clk_mem
# top: every input comes from a flop, at most about 600 um away (the response register
# in the north-east to channel 0), 1000 with its clock to output
# channel: 1000 into its clk_mem registers
set mem_inputs [get_ports {fetch_ready fill_* wr_ready wrsp_*}]
set_input_delay {*}$mem_outside -max 1000 $mem_inputs
set_input_delay {*}$mem_outside -min 0 $mem_inputs
# channel: outputs launched from flops at the pins, 500 for clock to output
# top: 1500 for the wire to the tile requester or the first arbiter stage and its capture
set mem_outputs [get_ports {fetch_valid fetch_addr* fetch_slot* wr_valid wr_addr* wr_data* wr_strb*}]
set_output_delay {*}$mem_outside -max 1500 $mem_outputs
set_output_delay {*}$mem_outside -min 0 $mem_outputs

# memory reset, clk_mem
# it also resets clk_core registers of the channel, which take it one core cycle after the
# clk_mem edge, so the top and the channel share that cycle at 500 each
set mem_reset [get_ports mem_rst]
set_input_delay {*}$mem_outside -max 500 $mem_reset
set_input_delay {*}$mem_outside -min 0 $mem_reset

# scan ports
# the tester holds the scan ports still in this mode. they are timed against the functional
# clocks with 30% of the core cycle outside, as in shift, and cost the chains nothing
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max 300 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$mem_outside -max 300 -add_delay $scan_inputs
set_input_delay {*}$mem_outside -min 0 -add_delay $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -max 300 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$mem_outside -max 300 -add_delay $scan_outputs
set_output_delay {*}$mem_outside -min 0 -add_delay $scan_outputs
