name,figure,value
tfc_channel,bench_read_beats_permille,1000
tfc_channel,bench_read_latency_ns,500
tfc_channel,bench_steady_end_ns,8495
tfc_channel,bench_steady_start_ns,2351
tfc_channel,cell_area_um2,3679.41
tfc_channel,core_area_um2,4830.06
tfc_channel,die_area_um2,5143.82
tfc_channel,die_aspect,1.6
tfc_channel,excepted_endpoints,0
tfc_channel,exceptions,4
tfc_channel,hold_slack_ns,0.000596
tfc_channel,period_ns,1
tfc_channel,power_mw,5.22238
tfc_channel,setup_slack_ns,0.014726
tfc_channel,synth_cells,17132
tfc_channel,timed_endpoints,21268
tfc_channel,wire_length_um,140167
tfc_top,bench_read_beats_permille,1000
tfc_top,bench_read_latency_ns,500
tfc_top,bench_steady_end_ns,8495
tfc_top,bench_steady_start_ns,2351
tfc_top,cell_area_um2,5087.33
tfc_top,core_area_um2,85814.7
tfc_top,die_area_um2,88530.4
tfc_top,die_aspect,2.0012
tfc_top,excepted_endpoints,12
tfc_top,exceptions,9
tfc_top,hold_slack_ns,-0.003935
tfc_top,max_delays_ns,1
tfc_top,period_ns,1
tfc_top,power_mw,98.4003
tfc_top,setup_slack_ns,0.011365
tfc_top,synth_cells,25199
tfc_top,timed_endpoints,28874
tfc_top,wire_length_um,764564
