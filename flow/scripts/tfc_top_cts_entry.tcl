# cluster straight from the clock port
# The tree builder balances the divider flops against the leaves below the root muxes and
# puts a long chain of delay buffers in front of them, which delays every divided clock by
# as much. The cluster stands beside the port, so its clock inputs are joined to the port's
# net again and the buffers left without loads are removed.
set port_net [[$block findBTerm $clock_entry_port] getNet]
set rejoined 0
foreach inst $cluster {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getName] eq [$port_net getName]} {
      continue
    }
    set trace $net
    while {[set driver [$trace getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set trace ""
      foreach buffer_iterm [[$driver getInst] getITerms] {
        if {[$buffer_iterm isInputSignal]} {
          set trace [$buffer_iterm getNet]
        }
      }
      if {$trace eq "" || $trace eq "NULL"} {
        break
      }
      if {[$trace getName] eq [$port_net getName]} {
        $iterm disconnect
        $iterm connect $port_net
        incr rejoined
        break
      }
    }
  }
}
proc remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        continue
      }
      set loads 0
      set output_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set output_net [$iterm getNet]] ne "NULL"} {
          incr loads [expr {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]]}]
        }
      }
      if {$output_net ne "" && $output_net ne "NULL" && $loads == 0 && [$output_net getSigType] eq "CLOCK"} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
        set found 1
      }
    }
  }
  return $removed
}
set removed [remove_unloaded_buffers]
puts "cts: $rejoined cluster pins on the $clock_entry_port net again, $removed buffers removed"

# The port then drives the cluster straight, and sign-off wants a buffer at every port.
set entry_box [[lindex [[$block findBTerm $clock_entry_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
insert_buffer -buffer_cell $cluster_buffer -net [get_nets $clock_entry_port] -buffer_name clock_port_buffer \
  -location [list [expr {double(max([$entry_box xMax], [$core xMin])) / $dbu}] \
    [expr {double([$entry_box yMin] + [$entry_box yMax]) / 2 / $dbu}]]

# Every net that leaves the cluster gets a strong buffer beside its driver, so that the
# muxes and the divider inverters drive only short wires.
set count 0
foreach inst $cluster {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set outside {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ni $cluster} {
        lappend outside [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if {![llength $outside]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cluster_buffer -net [get_nets [$net getName]] -load_pins $outside \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name cluster_buffer_$count
    incr count
  }
}
detailed_placement

# far sinks of a leaf
# The builder's leaves on the sparse top reach registers up to 140 um away, whose clock pins
# then read up to 250 ps of slew. Loads beyond leaf_reach_um of their leaf buffer get a
# buffer of their own at the middle of each group of them. Below a clock gate that buffer
# hangs on the leaf. On a free register tree it stood one buffer and a long wire behind its
# neighbours (up to 80 ps late at SS), so there it is left unfed here and gets a line of its
# own from the cluster, padded to the leaf target like the held sinks.
set split 0
set far_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set far {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $leaf_reach_um * $dbu} {
      lappend far [list $x $y $load]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] gx gy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry x y load
      if {abs($x - $gx) + abs($y - $gy) <= $leaf_group_um * $dbu} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sx 0
    set sy 0
    foreach entry $group {
      lassign $entry x y
      incr sx $x
      incr sy $y
    }
    set count [llength $group]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] leaf_split_$split]
    $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block leaf_split_${split}_net]
    $leaf setSigType CLOCK
    set clock [clock_of_net $net]
    if {$clock eq ""} {
      [$buffer findITerm A] connect $net
    } else {
      lappend far_groups [list [$buffer getName] $clock]
    }
    [$buffer findITerm Y] connect $leaf
    foreach entry $group {
      set load [lindex $entry 2]
      $load disconnect
      $load connect $leaf
    }
    incr split
  }
}
global_connect
detailed_placement
puts "cts: $split leaf buffers for far registers, [llength $far_groups] of them on lines"
