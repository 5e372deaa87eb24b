source flow/settings/$::env(DESIGN)/cts.tcl
if {[info exists repair_modes]} {
  set further_modes [lrange $repair_modes 1 end]
}
source flow/scripts/load_corners.tcl
source flow/settings/$design/cts.tcl
source flow/settings/$design/route.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
source flow/scripts/repair_design.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# The router stops on overflow, after writing the congestion report, so that detailed
# routing starts only from a clean global route.
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/reports/congestion.rpt -verbose

# repair on global-route parasitics
# A level with both modes in repair_modes repairs them together, as after the tree.
set both_modes [expr {[info exists repair_modes] && "shift" in $repair_modes}]
if {$both_modes} {
  read_mode shift $::env(SHIFT_SDC_FILE)
}
estimate_parasitics -global_routing
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design_without_hold_cells $design_repair_options
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp {*}$setup_repair_options
set hold_options $hold_repair_options
if {$both_modes} {
  lappend hold_options -setup_margin $setup_margin_ps
}
repair_timing -hold -hold_margin $hold_margin_ps {*}$hold_options
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

# antennas
repair_antennas
check_antennas -report_file $out/reports/antennas_global_route.txt

estimate_parasitics -global_routing
set stage global_route
# The clock report reads one mode only, and the final stage gives the routed tree's figures.
if {$both_modes} {
  set summary [open $out/reports/${stage}_slack.txt w]
  foreach scene [sta::scenes] {
    foreach {kind check} {setup max hold min} {
      set slacks [lmap path [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1] {
        get_property $path slack
      }]
      set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      set failing [llength [find_timing_paths -scenes $scene -path_delay $check -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      set line [format "%-10s %-5s wns %8s failing %d" $scene $kind $worst $failing]
      puts "timing: $line"
      puts $summary $line
    }
  }
  close $summary
  report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $out/reports/${stage}_timing.txt
} else {
  source flow/scripts/report_timing.tcl
  source flow/scripts/clock_report.tcl
}
write_db $out/6_1_global_route.odb
