source flow/settings/$::env(DESIGN)/cts.tcl
source flow/scripts/load_corners.tcl
source flow/settings/$design/cts.tcl
source flow/settings/$design/route.tcl
source flow/settings/$design/final.tcl

# rounds
# A round reads the database that the one before it wrote, and its own extraction of it. The
# first reads the routed database. A later round repairs what the earlier one's new wires
# left, since a round judges on the wires from before its own changes: on the release build's
# top, endpoints that the first round left alone read up to 5.8 ps worse on the final wires,
# all of them within a few microns of its new cells.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [expr {$eco_round == 1 ? "$out/6_2_route.odb" : "$out/6_3_eco_round[expr {$eco_round - 1}].odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$out/6_3_eco.odb"}]
set eco_tag [expr {$eco_round == 1 ? "eco" : "eco_round$eco_round"}]
read_db $eco_input
set block [ord::get_db_block]

# parasitics of the routed layout
# The extractor drops the router's patches from the database it works on, so it runs in a
# session of its own, and the swaps below are made on an untouched database.
set spef $out/reports/${eco_tag}_routed.spef
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

# Shift is timed for hold at FF alone. Sign-off reads one corner a session, and the port
# budgets' reference register is the one nearest the mean arrival at that corner. Read at
# SS and FF together, shift took a register 25 ps earlier at FF and read hold 20 ps worse
# than sign-off, so both of its scenes take the FF libraries here.
set shift_modes [expr {[info exists repair_modes] && "shift" in $repair_modes}]
if {$shift_modes} {
  set_mode shift
  foreach scene {shift_slow shift_fast} {
    define_scene $scene -mode shift {*}[scene_liberty FF]
  }
  sta::set_cmd_scene [sta::find_scene slow]
}

# The port budgets count from the mean clock arrival, which sign-off measures on extracted
# parasitics, so the parasitics are read before the constraints and again after them,
# since a load set after the parasitics is timed wrongly.
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}
set ::clock_tree_built 1
source flow/scripts/timing.tcl
source flow/scripts/repair_design.tcl
if {$shift_modes} {
  read_mode shift $::env(SHIFT_SDC_FILE)
}
# An ICG whose SE is held at 1 passes no clock in OpenSTA, which leaves every gated
# register untimed in shift, while sign-off times them. In this view the test enable of each
# clock gate is held at 0 instead, so that the clock passes and the gated registers are timed.
if {$shift_modes} {
  sta::set_cmd_scene [sta::find_scene shift_slow]
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "lib_pin_name==SE"]
  sta::set_cmd_scene [sta::find_scene slow]
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

proc report_scenes {label} {
  foreach scene [sta::scenes] {
    foreach check {max min} {
      set slacks [lmap path [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1] {
        get_property $path slack
      }]
      set failing [llength [find_timing_paths -scenes $scene -path_delay $check -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
      puts [format "eco: %-6s %-10s %s wns %8.1f failing %d" $label $scene $check \
        [tcl::mathfunc::min {*}$slacks] $failing]
    }
  }
}
report_scenes before
report_checks -path_delay min_max -group_path_count 4 -format full_clock_expanded -digits 1 \
  > $out/reports/${eco_tag}_before_timing.txt

# The global router follows every change to the database from here on.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# setup and hold on extracted parasitics, by threshold voltage alone
# A swap of threshold voltage keeps every pin's layout, so the routing stands as it is.
# Setup is mended by faster cells and hold by slower ones, on the cells between a failing
# path's start and end. A swap is kept only where the other check still holds in every
# scene. It is made with replace_cell, since the resizer's swaps left the shift scenes'
# delays stale.
proc swapped_flavor {master order} {
  foreach {from to} $order {
    if {[regsub "_$from\$" $master "_$to" swapped]} {
      return $swapped
    }
  }
  return ""
}

proc endpoint_slack {pin scenes check} {
  set worst 1e9
  foreach scene $scenes {
    set paths [find_timing_paths -scenes $scene -path_delay $check -to $pin]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# a buffer taken out again, its loads back on its input net
proc take_out_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# $check is mended in $scenes while $other holds in $other_scenes
proc mend {check scenes margin order other other_scenes other_margin} {
  set swaps 0
  # A path found is valid only until the next search, so its ends are taken at once.
  set ends [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay $check -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] \
        [list [get_property $path endpoint] [get_property $path startpoint]]
    }
  }
  dict for {name end} $ends {
    lassign $end pin start
    set cells [get_fanin -to $pin -only_cells -flat]
    set between [lmap cell [get_fanout -from $start -only_cells -flat] {get_full_name $cell}]
    foreach cell $cells {
      if {[endpoint_slack $pin $scenes $check] >= $margin} {
        break
      }
      if {[get_full_name $cell] ni $between} {
        continue
      }
      set master [get_property $cell ref_name]
      set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
      if {![string match *_ASAP7_75t_* $master] || $output eq "" || [sta::is_clock $output]} {
        continue
      }
      # A slower cell is taken only where it drives this path alone.
      if {$check eq "min" && [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]] != 1} {
        continue
      }
      while {[set next [swapped_flavor $master $order]] ne ""} {
        replace_cell $cell $next
        dict set ::swapped [get_full_name $cell] 1
        if {[endpoint_slack $pin $other_scenes $other] < $other_margin} {
          replace_cell $cell $master
          break
        }
        incr swaps
        set master $next
        if {[endpoint_slack $pin $scenes $check] >= $margin} {
          break
        }
      }
    }
    # A hold miss that swaps cannot mend gets a buffer at the register, where setup can afford it.
    # The hold cells are tried strongest first, and one that leaves setup short of its margin
    # is taken out again: on the third routed top an HB1xp67 cost up to 100 ps of setup at SS
    # on bank address inputs that had kept 40 ps.
    set buffers 0
    while {$check eq "min" && [llength $::eco_hold_buffer] && $buffers < $::eco_hold_buffer_count && [endpoint_slack $pin $scenes $check] < $margin
           && [endpoint_slack $pin $other_scenes $other] >= $::eco_hold_buffer_setup_ps} {
      set placed 0
      foreach cell $::eco_hold_buffer {
        set net [get_full_name [get_nets -of_objects $pin]]
        incr ::hold_buffers
        insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
          -buffer_name eco_hold$::hold_buffers -net_name eco_hold_net$::hold_buffers
        if {[endpoint_slack $pin $other_scenes $other] >= $other_margin} {
          set placed 1
          break
        }
        # insert_buffer may append a number to the name, so the buffer is found as the pin's driver
        take_out_buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      }
      if {!$placed} {
        break
      }
      incr buffers
      incr swaps
    }
    puts [format "eco: %s %s %.1f %s %.1f" $name $check [endpoint_slack $pin $scenes $check] $other \
      [endpoint_slack $pin $other_scenes $other]]
  }
  return $swaps
}

# output buffers
# buffer_ports leaves out ports that case analysis holds in the main mode, such as the
# scan outputs behind their test_mode gate, which switch in shift, and takes a hold cell
# where a level frees them, which is too weak to drive a port. A hold cell becomes the
# buffer of its own width, and any other output whose driver is not a buffer gets one.
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
set swapped [dict create]
set outputs 0
set port_swaps 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [[lindex $drivers 0] getInst]
  set master [$driver getMaster]
  if {[string match BUFx* [$master getName]]} {
    continue
  }
  if {[regexp {^HB\dxp67_(ASAP7_75t_\w+)$} [$master getName] -> flavor]} {
    set twin ""
    foreach size {2 3 4} {
      set candidate [[ord::get_db] findMaster BUFx${size}_$flavor]
      if {$candidate ne "NULL" && [$candidate getWidth] == [$master getWidth]} {
        set twin $candidate
      }
    }
    if {$twin ne ""} {
      $driver swapMaster $twin
      dict set swapped [$driver getName] 1
      incr port_swaps
      continue
    }
  }
  set name output_[regsub -all {[][]} [$bterm getName] _]
  insert_buffer -buffer_cell [lindex $min_buffer 0] -net [$net getName] -buffer_name ${name}buffer \
    -net_name ${name}net
  incr outputs
}
puts "eco: $port_swaps hold cells at outputs made buffers, $outputs output buffers added"

# slew and capacitance on extracted parasitics
if {[llength $eco_design_repair_options]} {
  repair_design_without_hold_cells $eco_design_repair_options
}

set hold_buffers 0
set hold_scenes [lsearch -all -inline [sta::scenes] *fast]
set setup_swaps [mend max {slow} $eco_setup_margin_ps {R L L SL} min $hold_scenes $eco_hold_margin_ps]
set hold_swaps [mend min $hold_scenes $eco_hold_margin_ps {SL L L R} max {slow} $eco_setup_margin_ps]
puts "eco: $setup_swaps changes for setup, $hold_swaps for hold"

# named hold buffers
# Registers that sign-off reads short of hold, where no swap is left, each get a buffer
# ahead of the pin in the first round, provided setup keeps its margin for buffers.
foreach name [expr {$eco_round == 1 ? $eco_hold_pins : {}}] {
  set pin [get_pins $name]
  set setup [endpoint_slack $pin {slow} max]
  if {$setup < $eco_hold_buffer_setup_ps} {
    error "eco: $name keeps [format %.1f $setup] ps of setup, too little for a hold buffer"
  }
  incr hold_buffers
  insert_buffer -buffer_cell $eco_pin_hold_buffer -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -buffer_name eco_hold$hold_buffers -net_name eco_hold_net$hold_buffers
  puts [format "eco: %s buffered, setup %.1f" $name [endpoint_slack $pin {slow} max]]
}

# clock lines
# The round's clock step (eco_clock.tcl) read the held clock lines at the setup corner alone
# and chose the pads to take out. Each pad's input net takes its loads and is routed again.
set eco_clock_nets [dict create]
set eco_clock_moved {}
if {[info exists eco_clock_block_pins] || [info exists eco_clock_macro_pins] || [info exists eco_clock_forwarded]} {
  set decisions $out/reports/${eco_tag}_clock.txt
  if {![file isfile $decisions]} {
    error "eco: no clock step decisions $decisions"
  }
  set source [open $decisions]
  set taken 0
  set padded 0
  foreach line [split [string trim [read $source]] "\n"] {
    if {[regexp {^eco: } $line]} {
      continue
    }
    if {[regexp {^take (\S+)$} $line -> name]} {
      set pad [$block findInst $name]
      if {$pad eq "NULL"} {
        error "eco: no pad $name"
      }
      set input [[$pad findITerm A] getNet]
      take_out_buffer $pad
      dict set eco_clock_nets [$input getName] $input
      incr taken
    } elseif {[regexp {^pad (\S+) (\d+)$} $line -> name count]} {
      # pads in front of a line's end buffer, placed at it; legalisation moves them
      set line_end [$block findInst $name]
      if {$line_end eq "NULL"} {
        error "eco: no line end buffer $name"
      }
      set input [$line_end findITerm A]
      set net [$input getNet]
      lassign [$line_end getLocation] x y
      $input disconnect
      for {set i 0} {$i < $count} {incr i} {
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_buffer] ${name}_eco_pad$i]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_eco_pad${i}_net]
        $net setSigType CLOCK
        [$pad findITerm Y] connect $net
        incr padded
      }
      $input connect $net
    } elseif {[regexp {^size (\S+) (\S+)$} $line -> name master_name]} {
      # a driver sized up, which legalisation may move and whose nets are routed again
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: no $name or no $master_name"
      }
      $inst swapMaster $master
      lappend eco_clock_moved $inst
      puts "eco: clock driver $name made $master_name"
    } else {
      error "eco: unparsed line in $decisions: $line"
    }
  }
  close $source
  puts "eco: $taken clock pads taken out, $padded added, [llength $eco_clock_moved] drivers sized"
}
report_scenes after
report_checks -path_delay min_max -group_path_count 4 -format full_clock_expanded -digits 1 \
  > $out/reports/${eco_tag}_after_timing.txt
set added [lmap inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} continue
  set inst
}]
puts "eco: [llength $added] cells added"
# A sized driver is placed and routed again as a new cell is.
lappend added {*}$eco_clock_moved

# placement and routing of the added cells
# Every other cell is locked, so that legalisation moves only the new ones, and only the
# nets of the new cells lose their wires, with the clock nets whose pads were taken out.
if {[llength $added] || [dict size $eco_clock_nets]} {
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $eco_clock_nets {
    dict set nets $name $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # The router finds no access point on an old pin whose wire a new or swapped neighbour
  # blocks (DRT-1231) and stops, so the signal nets of every cell within a micron of a new
  # or swapped one are routed again too. Clock wires stay as the tree was routed.
  set changed $added
  dict for {name flag} $swapped {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst ni $changed} {
      lappend changed $inst
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(1.0 * $dbu)}]
  set tile [expr {10 * $dbu}]
  set near_tiles [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set near [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
      [expr {[$box yMax] + $reach}]]
    dict lappend near_tiles [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}] $near
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set tx [expr {[$box xMin] / $tile}]
    set ty [expr {[$box yMin] / $tile}]
    set found 0
    foreach key [list [expr {$tx - 1}],[expr {$ty - 1}] $tx,[expr {$ty - 1}] [expr {$tx + 1}],[expr {$ty - 1}] \
        [expr {$tx - 1}],$ty $tx,$ty [expr {$tx + 1}],$ty \
        [expr {$tx - 1}],[expr {$ty + 1}] $tx,[expr {$ty + 1}] [expr {$tx + 1}],[expr {$ty + 1}]] {
      if {![dict exists $near_tiles $key]} {
        continue
      }
      foreach near [dict get $near_tiles $key] {
        lassign $near x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      continue
    }
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        if {[set wire [$net getWire]] ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  # pins that the router found without access in an earlier run of this stage
  foreach name $eco_reroute_pins {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    dict set nets [$net getName] $net
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again, $neighbours cells beside the new or swapped ones"
  global_connect
  global_route -end_incremental -congestion_report_file $out/reports/congestion_${eco_tag}.rpt
  # The router can still stop on an old pin without access point (DRT-1231), on a net that
  # was not routed again: the rebuilt top's second round stopped so on a scan enable pin after
  # 7 minutes. The nets of the pins that it names lose their wires, and it runs again, up to
  # twice more.
  set route_log $out/logs/${eco_tag}_detail_route.log
  for {set attempt 1} {1} {incr attempt} {
    file delete $route_log
    if {![catch {tee -file $route_log [list detailed_route -output_drc $out/reports/route_drc.rpt \
                   -droute_end_iter $detail_route_iterations -verbose 1]} message]} {
      break
    }
    set source [open $route_log]
    set text [read $source]
    close $source
    # The router names a pin as the database does, brackets escaped.
    set pins [lmap {match name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set name
    }]
    if {$attempt >= 3 || ![llength $pins]} {
      error "eco: detailed routing stopped: $message"
    }
    foreach name $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"} {
        error "eco: no pin $name, which the router names"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: $name has no access point, net [expr {$net eq "NULL" ? "none" : [$net getName]}] routed again"
    }
  }
} else {
  global_route -end_incremental -congestion_report_file $out/reports/congestion_${eco_tag}.rpt
}
write_db $eco_output
