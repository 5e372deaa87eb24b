# scan clock legs
# In shift every root mux takes the scan clock, so the divided clocks' roots lose the
# divider's clock-to-output and their leaves lead clk_core's by it: on the fourth routed top,
# 73.0 ps at SS and 40.8 ps at FF at the mux outputs, which every shift path from a clk_mem
# register to a clk_core register paid in hold. The scan clock reaches the divided clocks'
# muxes through a chain of buffers as long as the divider, so that shift sees the clocks
# offset as in func. The chain is built after the tree, which never sees it, and is timed
# with a probe clock on the scan clock port: in func the divider's output is read against
# clk_core at its own mux's input, in shift the scan clock at the two muxes' test inputs.
proc leg_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "cts: $pattern matches [llength $found] cells for the scan clock legs"
  }
  return [lindex $found 0]
}
proc leg_arrival {pin clock scene} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times $clock $scene]} {
    error "cts: no arrival of $clock at $pin in $scene"
  }
  return [expr {1e12 * [dict get $times $clock $scene]}]
}
proc divider_arrival {pin scene} {
  set paths [find_timing_paths -scenes $scene -path_delay max -to [get_pins $pin] -unconstrained]
  if {![llength $paths]} {
    error "cts: no path to $pin in $scene"
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}
# the offset that shift lacks against func, as the mean over the divided clocks
proc leg_mismatch {scene} {
  set sum 0.0
  foreach {inst clock} $::leg_delayed {
    set func [expr {[divider_arrival $inst/$::scan_leg_func_input $scene] \
      - [leg_arrival $::leg_reference/$::scan_leg_func_input $::leg_reference_clock $scene]}]
    set shift [expr {[leg_arrival $inst/$::scan_leg_input scan_leg_probe $scene] \
      - [leg_arrival $::leg_reference/$::scan_leg_input scan_leg_probe $scene]}]
    set sum [expr {$sum + $func - $shift}]
  }
  return [expr {$sum / ([llength $::leg_delayed] / 2)}]
}

lassign $scan_leg_reference reference_pattern leg_reference_clock
set leg_reference [leg_inst $reference_pattern]
set leg_delayed {}
foreach {pattern clock} $scan_leg_delayed {
  lappend leg_delayed [leg_inst $pattern] $clock
}
create_clock -name scan_leg_probe -period 10000 [get_ports $scan_leg_port]
set_propagated_clock [get_clocks scan_leg_probe]
estimate_parasitics -placement
set before_slow [leg_mismatch slow]
set before_fast [leg_mismatch fast]
set mismatch $before_slow
set step 0.0
set chain {}
set loads [lmap {inst clock} $leg_delayed {[$block findInst $inst] findITerm $scan_leg_input}]
set box [[$block findInst $leg_reference] getBBox]
set leg_master [[ord::get_db] findMaster $scan_leg_buffer]
if {$leg_master eq "NULL"} {
  error "cts: no master $scan_leg_buffer for the scan clock legs"
}
while {[llength $chain] < $scan_leg_limit && ([llength $chain] == 0 ? $mismatch > $scan_leg_tolerance_ps : $mismatch > $step / 2)} {
  set index [llength $chain]
  set buffer [odb::dbInst_create $block $leg_master scan_leg_$index]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_leg_net_$index]
  [$buffer findITerm A] connect [[lindex $loads 0] getNet]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  lappend chain $buffer
  global_connect
  estimate_parasitics -placement
  set now [leg_mismatch slow]
  set step [expr {$mismatch - $now}]
  set mismatch $now
}
if {$mismatch > $scan_leg_tolerance_ps} {
  error [format "cts: scan clock legs still %.1f ps short after %d buffers" $mismatch [llength $chain]]
}
set after_fast [leg_mismatch fast]
delete_clock [get_clocks scan_leg_probe]
detailed_placement
foreach buffer $chain {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
puts [format "cts: %d scan clock leg buffers; shift short of func by %.1f ps at SS and %.1f ps at FF before, %.1f and %.1f after" \
  [llength $chain] $before_slow $before_fast $mismatch $after_fast]
