# ECO clock step: the held clock lines read on the extraction of the round's input
# The tree stage pads each held line to its target on placement parasitics, in a session
# that holds the slow and the fast corner. There the slow scene took the divided clocks'
# divider at the fast corner's delay: at SS the round's timing report shows clk_mem's
# divider flop at 32.3 ps where sign-off, one corner a session, reads 64.5 ps. Every clk_mem
# line was therefore padded about 30 ps late, and the routed lines spread by a further -17 to
# +64 ps against the estimate. On the release build's top, read flat at SS without derates,
# channel 2's clk_mem pin lagged its clk_core pin by 105 ps against the 33 ps aimed at, and
# flat hold of its core-to-mem crossings missed by 15.5 ps at FF; clk_mem_out was clocked
# 134 ps ahead of its registers against the plan's 160 to 240; and the banks, which the tree
# stage reads at their last buffer since their pins have no clock path there, were clocked
# 45 to 55 ps after those buffers, behind wire and a 145 ps slew.
#
# This session loads the setup corner alone, as sign-off does, reads each line, and in the
# round given by eco_clock_round chooses pads to take out of a line that is later than its
# limit, the pad nearest the sink first, as many as the measured pad delays say. Where a
# channel's lagging line has no pad left, the other pin's line gets pads, and where a
# forwarded port's line has none left, its driver is sized up. An early line stays as the
# tree stage left it. The round's main session
# (eco.tcl) takes the chosen pads out after its data repairs, and the later rounds read the
# new wires, report the lines again and mend the data paths that the moved clocks change.
#   eco_clock_block_pins      {reference lagging}: a hardened block's two clock pins
#   eco_clock_block_lag_ps    the lagging pin's largest lag behind the reference, at SS
#   eco_clock_macro_pins      {pin clock PS}: a memory's clock pin's largest lag behind the
#                             mean of its clock's flops, at SS
#   eco_clock_forwarded       {port {clock C ports PATTERN min PS driver MASTER}}: the least
#                             advance of the clock's interface registers' mean over the port,
#                             at SS, and the port driver's master where pads do not reach it
#   eco_clock_pad_ps          what a pad is counted to take or give at SS
# Output: reports/ECO_TAG_clock.txt, the readings, and the lines "take PAD", "pad BUFFER N"
# (N pads in front of a line's end buffer) and "size INST MASTER".

set design $::env(DESIGN)
set out $::env(OUT_DIR)
source flow/settings/common.tcl
source flow/settings/$design/cts.tcl
source flow/settings/$design/route.tcl
source flow/settings/$design/final.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_tag [expr {$eco_round == 1 ? "eco" : "eco_round$eco_round"}]
set decisions $out/reports/${eco_tag}_clock.txt
file delete $decisions
if {![info exists eco_clock_block_pins] && ![info exists eco_clock_macro_pins] && ![info exists eco_clock_forwarded]} {
  exit
}
set eco_input [expr {$eco_round == 1 ? "$out/6_2_route.odb" : "$out/6_3_eco_round[expr {$eco_round - 1}].odb"}]
set spef $out/reports/${eco_tag}_routed.spef
if {![file isfile $spef]} {
  error "eco: no extraction $spef"
}
source flow/scripts/load.tcl
source flow/settings/$design/cts.tcl
source flow/settings/$design/route.tcl
source flow/settings/$design/final.tcl
if {$corner ne $setup_corner} {
  error "eco: the clock step reads the setup corner, not $corner"
}
read_db $eco_input
set block [ord::get_db_block]
read_spef $spef
set ::clock_tree_built 1
source flow/scripts/timing.tcl
read_spef $spef
set lines {}
proc say {text} {
  puts $text
  lappend ::lines $text
}

# rising clock arrivals at a pin, midway between early and late, by clock
proc eco_clock_arrivals {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> scene clock mark]} {
        continue
      }
      if {$mark ne "^"} {
        continue
      }
      dict lappend times $clock [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
    }
    $paths finish
  }
  return [dict map {clock values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

proc eco_clock_arrival {pin} {
  set times [eco_clock_arrivals $pin]
  if {[dict size $times] != 1} {
    error "eco: [dict size $times] clocks at [get_full_name $pin] at $::corner"
  }
  return [lindex [dict values $times] 0]
}

proc eco_clock_db_arrival {iterm} {
  return [eco_clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# the pads in front of a sink's line buffer, nearest the sink first
# Pads are the tree stage's delay buffers, named LABEL_rROUND_padINDEX.
proc eco_clock_pads {sink_iterm} {
  set pads {}
  set line_end [[[$sink_iterm getNet] getFirstOutput] getInst]
  set iterm [$line_end findITerm A]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_r\d+_pad\d+$} [[$driver getInst] getName]]} {
      break
    }
    lappend pads [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return [list $line_end $pads]
}

# pads to take out of a line that is over by $over ps, and the delay that they are counted to
# take: each pad's own delay, at most eco_clock_pad_ps. The first pad of a chain takes up to
# 45 ps at SS at the slew of the wire ahead of it, and once it is out the next stage meets that
# slew: on the rebuilt top, a lone pad of 43.0 ps gave 25.7 ps and one of 41.1 ps gave 21.8.
proc eco_clock_trim {pads over} {
  set taken {}
  set saved 0.0
  foreach pad $pads {
    if {$saved >= $over} {
      break
    }
    set delay [expr {[eco_clock_db_arrival [$pad findITerm Y]] - [eco_clock_db_arrival [$pad findITerm A]]}]
    lappend taken $pad
    set saved [expr {$saved + min($delay, $::eco_clock_pad_ps)}]
  }
  return [list $taken $saved]
}

set eco_clock_changes {}
# pads added in front of a line's end buffer, {buffer count}, and drivers sized up, {inst master}
set eco_clock_added {}
set eco_clock_sized {}
set eco_clock_act [expr {[info exists eco_clock_round] && $eco_round == $eco_clock_round}]

# hardened blocks: the lagging pin's line against the reference pin's
if {[info exists eco_clock_block_pins]} {
  lassign $eco_clock_block_pins reference lagging
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set reference_iterm [$inst findITerm $reference]
    set lagging_iterm [$inst findITerm $lagging]
    if {$reference_iterm eq "NULL" || $lagging_iterm eq "NULL"} {
      continue
    }
    lassign [eco_clock_pads $reference_iterm] reference_end reference_pads
    lassign [eco_clock_pads $lagging_iterm] lagging_end lagging_pads
    set lag [expr {[eco_clock_db_arrival [$lagging_end findITerm Y]] - [eco_clock_db_arrival [$reference_end findITerm Y]]}]
    set over [expr {$lag - $eco_clock_block_lag_ps}]
    set text [format "eco: clock %s/%s lags %s by %.1f ps at %s, at most %.1f, %d pads on its line" \
      [$inst getName] $lagging $reference $lag $corner $eco_clock_block_lag_ps [llength $lagging_pads]]
    # A line with no pad left to take out has the other pin's line padded, at
    # eco_clock_pad_ps a pad.
    if {$eco_clock_act && $over > 0 && [llength $lagging_pads]} {
      lassign [eco_clock_trim $lagging_pads $over] taken saved
      lappend eco_clock_changes {*}$taken
      append text [format ", %d taken out for %.1f ps" [llength $taken] $saved]
      set over [expr {$over - $saved}]
    }
    if {$eco_clock_act && $over > 0} {
      set count [expr {int(ceil($over / $eco_clock_pad_ps))}]
      lappend eco_clock_added [list [$reference_end getName] $count]
      append text [format ", %d added on the %s line for %.1f ps" $count $reference [expr {$count * $eco_clock_pad_ps}]]
    }
    say $text
  }
}

# macros: a memory's clock pin against the mean of its clock's flops
# The tree stage reads a memory's line at its last buffer, since the pin has no clock path
# there, and that buffer can stand up to a line step from the pin: the release build's banks
# were clocked 45 to 55 ps after their last buffers at SS, behind wire and a 145 ps slew.
if {[info exists eco_clock_macro_pins]} {
  lassign $eco_clock_macro_pins macro_pin macro_clock macro_lag
  set flop_times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match *DFF* [get_property [$pin instance] ref_name]] &&
        ![string match SDF* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set times [eco_clock_arrivals $pin]
    if {[dict exists $times $macro_clock]} {
      lappend flop_times [dict get $times $macro_clock]
    }
  }
  if {![llength $flop_times]} {
    error "eco: no flop of $macro_clock"
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
  say [format "eco: clock %s flops' mean %.1f ps at %s over %d flops" $macro_clock $flop_mean $corner \
    [llength $flop_times]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [set sink [$inst findITerm $macro_pin]] eq "NULL"} {
      continue
    }
    set times [eco_clock_arrivals [get_pins [$inst getName]/$macro_pin]]
    if {![dict exists $times $macro_clock]} {
      error "eco: no $macro_clock arrival at [$inst getName]/$macro_pin at $::corner"
    }
    set lag [expr {[dict get $times $macro_clock] - $flop_mean}]
    lassign [eco_clock_pads $sink] line_end pads
    set text [format "eco: clock %s/%s %.1f ps after the flops' mean at %s, at most %.1f, %d pads on its line" \
      [$inst getName] $macro_pin $lag $corner $macro_lag [llength $pads]]
    set over [expr {$lag - $macro_lag}]
    if {$eco_clock_act && $over > 0 && [llength $pads]} {
      lassign [eco_clock_trim $pads $over] taken saved
      lappend eco_clock_changes {*}$taken
      append text [format ", %d taken out for %.1f ps" [llength $taken] $saved]
    }
    say $text
  }
}

# forwarded clocks: the port against its interface registers
if {[info exists eco_clock_forwarded]} {
  dict for {port rule} $eco_clock_forwarded {
    set clock [dict get $rule clock]
    set pattern [dict get $rule ports]
    set registers [dict create]
    foreach pin [concat \
        [get_fanout -from [get_ports $pattern -filter "direction == input"] -endpoints_only -flat] \
        [get_fanin -to [get_ports $pattern -filter "direction == output"] -startpoints_only -flat]] {
      set pin_name [get_full_name $pin]
      if {[string first / $pin_name] < 0} {
        continue
      }
      set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      if {[dict exists $registers $name]} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
        if {![get_property $clock_pin is_clock] || [get_property $clock_pin direction] ne "input"} {
          continue
        }
        set times [eco_clock_arrivals $clock_pin]
        if {[dict exists $times $clock]} {
          dict set registers $name [dict get $times $clock]
        }
      }
    }
    if {![dict size $registers]} {
      error "eco: no $clock register at $pattern"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    set port_pin [sta::find_pin $port]
    if {$port_pin eq "NULL" || $port_pin eq ""} {
      error "eco: no port $port"
    }
    # The port carries the forwarded clock itself, generated there from the line's clock.
    set port_times [eco_clock_arrivals $port_pin]
    if {[dict exists $port_times $clock]} {
      set port_arrival [dict get $port_times $clock]
    } elseif {[dict size $port_times] == 1} {
      set port_arrival [lindex [dict values $port_times] 0]
    } else {
      error "eco: [dict size $port_times] clocks at $port at $::corner"
    }
    set advance [expr {$mean - $port_arrival}]
    set bterm [$block findBTerm $port]
    set driver [[$bterm getNet] getFirstOutput]
    lassign [eco_clock_pads [[$driver getInst] findITerm A]] line_end pads
    set text [format "eco: clock %s advance %.1f ps at %s over %d %s registers, at least %.1f, %d pads on its line" \
      $port $advance $corner [dict size $registers] $clock [dict get $rule min] [llength $pads]]
    set over [expr {[dict get $rule min] - $advance}]
    if {$eco_clock_act && $over > 0 && [llength $pads]} {
      lassign [eco_clock_trim $pads $over] taken saved
      lappend eco_clock_changes {*}$taken
      append text [format ", %d taken out for %.1f ps" [llength $taken] $saved]
      set over [expr {$over - $saved}]
    }
    # A port still short of its advance has its driver sized up to the rule's driver.
    if {$eco_clock_act && $over > 0 && [dict exists $rule driver] &&
        [[[$driver getInst] getMaster] getName] ne [dict get $rule driver]} {
      lappend eco_clock_sized [list [[$driver getInst] getName] [dict get $rule driver]]
      append text [format ", driver %s %s made %s" [[$driver getInst] getName] \
        [[[$driver getInst] getMaster] getName] [dict get $rule driver]]
    }
    say $text
  }
}

# the decisions, for the round's main session
foreach pad $eco_clock_changes {
  lappend lines "take [$pad getName]"
}
foreach item $eco_clock_added {
  lappend lines "pad [lindex $item 0] [lindex $item 1]"
}
foreach item $eco_clock_sized {
  lappend lines "size [lindex $item 0] [lindex $item 1]"
}
lappend lines [format "eco: %d clock pads chosen to take out, %d lines to pad, %d drivers to size" \
  [llength $eco_clock_changes] [llength $eco_clock_added] [llength $eco_clock_sized]]
set sink [open $decisions w]
puts $sink [join $lines "\n"]
close $sink
puts "eco: clock step decisions in $decisions"
