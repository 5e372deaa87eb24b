# scan clock legs
# In shift every root mux takes the scan clock, so the divided clocks' roots lose the
# divider's clock-to-output and their leaves lead clk_core's by it: on the fourth routed top,
# 73.0 ps at SS and 40.8 ps at FF at the mux outputs, which every shift path from a clk_mem
# register to a clk_core register paid in hold. The scan clock reaches the divided clocks'
# muxes through a chain of buffers as long as the divider, so that shift sees the clocks
# offset as in func. The chain is built after the tree, which never sees it, by the database
# alone: a probe clock created and deleted in this session to time it left the tree's cells
# outside the clock network for the timing repair that follows, which then swapped 114 of
# them to faster cells. The chain's length is a setting, read from such a probe in a session
# of its own on the fourth top's placement.
proc leg_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cts: $pattern matches [llength $found] cells for the scan clock legs"
  }
  return [lindex $found 0]
}

set reference [leg_inst $scan_leg_reference]
set loads [lmap pattern $scan_leg_delayed {[leg_inst $pattern] findITerm $scan_leg_input}]
set source [[lindex $loads 0] getNet]
foreach load $loads {
  if {[$load getNet] ne $source || [[$reference findITerm $scan_leg_input] getNet] ne $source} {
    error "cts: the scan clock legs do not start on one net"
  }
}
set leg_master [[ord::get_db] findMaster $scan_leg_buffer]
if {$leg_master eq "NULL"} {
  error "cts: no master $scan_leg_buffer for the scan clock legs"
}
set box [$reference getBBox]
set chain {}
set net $source
for {set index 0} {$index < $scan_leg_buffers} {incr index} {
  set buffer [odb::dbInst_create $block $leg_master scan_leg_$index]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_leg_net_$index]
  [$buffer findITerm Y] connect $net
  lappend chain $buffer
}
foreach load $loads {
  $load disconnect
  $load connect $net
}
global_connect
detailed_placement
foreach buffer $chain {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
puts "cts: [llength $chain] scan clock leg buffers ($scan_leg_buffer) in front of [llength $loads] root muxes"
