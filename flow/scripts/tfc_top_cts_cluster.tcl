# port buffers
# buffer_ports takes the kit's hold cells once they are freed, and they are too weak to
# drive a port, so each of them becomes the minimum buffer.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] [lindex $min_buffer 0]
    incr swapped
  }
}
puts "cts: $swapped port buffers made [lindex $min_buffer 0]"

# clock cluster
# The cluster's cells go to the row beside the clock port, and legalisation spreads them.
# They stay FIRM, since the tree builder otherwise moves the root muxes towards their sinks.
set cluster {}
foreach pattern $clock_cluster {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cluster $inst
      incr found
    }
  }
  if {!$found} {
    error "cts: no instance matches $pattern for the clock cluster"
  }
}
foreach port $clock_cluster_ports {
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] in $cluster} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    lappend cluster $inst
    set net [[lindex $inputs 0] getNet]
  }
}

# Single-input cells in front of the cluster (the inverter after a divider, the buffers
# on the clock and scan clock inputs) join it.
set frontier $cluster
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [set source [$driver getInst]] in $cluster} {
        continue
      }
      set inputs 0
      foreach source_iterm [$source getITerms] {
        if {[$source_iterm isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && ![[$source getMaster] isSequential]} {
        lappend cluster $source
        lappend next $source
      }
    }
  }
  set frontier $next
}

# faster cluster cells
# The divider flop, the inverter behind it and the root mux set how far the divided clocks
# lag clk_core at every leaf, and every crossing pays for that lag, so they take the
# settings' faster masters.
set swapped 0
foreach inst $cluster {
  set name [[$inst getMaster] getName]
  foreach {pattern replacement} $cluster_masters {
    if {[string match $pattern $name]} {
      set master [[ord::get_db] findMaster $replacement]
      if {$master eq "NULL"} {
        error "cts: no master $replacement for the clock cluster"
      }
      $inst swapMaster $master
      incr swapped
      break
    }
  }
}
puts "cts: $swapped cluster cells given faster masters"

if {[llength $cluster]} {
  set entry [[lindex [[$block findBTerm $clock_entry_port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$entry xMax], [$core xMin])}]
  set y [expr {([$entry yMin] + [$entry yMax]) / 2}]
  set step [expr {round($clock_cluster_size_um * $dbu / sqrt([llength $cluster]))}]
  set index 0
  set columns [expr {int(ceil(sqrt([llength $cluster])))}]
  foreach inst $cluster {
    $inst setLocation [expr {$x + ($index % $columns) * $step}] [expr {$y + ($index / $columns - $columns / 2) * $step}]
    $inst setPlacementStatus PLACED
    incr index
  }
  detailed_placement
  foreach inst $cluster {
    $inst setPlacementStatus FIRM
  }
  puts [format "cts: %d cells in the clock cluster at %.1f, %.1f um" [llength $cluster] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
