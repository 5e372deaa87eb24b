# Outputs that a foreign clock samples must come from a flop, because a gate between the flop
# and the port can pulse when its inputs change at one clock edge. Each port is followed back
# through buffers and inverters to its first other cell, which must be an edge-triggered flop.
# Run by sta from the project's root:
#   NETLIST (build/tfc_top/6_final.v) PORTS (reg_irq)

proc fail {message} {
  puts "register_outputs: FAIL $message"
  exit 1
}

set netlist [expr {[info exists ::env(NETLIST)] && $::env(NETLIST) ne "" ? $::env(NETLIST) : "build/tfc_top/6_final.v"}]
set ports [expr {[info exists ::env(PORTS)] && $::env(PORTS) ne "" ? $::env(PORTS) : "reg_irq"}]

set design tfc_top
source flow/settings/common.tcl

# netlist
if {![file isfile $netlist]} {
  fail "no netlist $netlist"
}
foreach lib [concat [corner_libs $setup_corner] [list $sram_lib]] {
  if {![file isfile $lib]} {
    fail "no Liberty $lib"
  }
  read_liberty $lib
}
if {[catch {read_verilog $netlist} message]} {
  fail "$netlist not read: $message"
}
if {[catch {link_design tfc_top} linked] || !$linked} {
  fail "tfc_top in $netlist does not link"
}

set flops [dict create]
foreach flop [all_registers -edge_triggered -cells] {
  dict set flops [get_full_name $flop] 1
}
if {[dict size $flops] == 0} {
  fail "$netlist holds no flop"
}

# driver of each port
set passed 0
set failed 0
foreach name $ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
    fail "$name is not an output port of tfc_top"
  }
  set net [get_nets -quiet $name]
  set stages {}
  set verdict ""
  while {$verdict eq ""} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction != input"]
    if {[llength $drivers] != 1} {
      set verdict "FAIL $name: net [get_full_name $net] has [llength $drivers] cell drivers"
      break
    }
    set pin [lindex $drivers 0]
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance liberty_cell]
    set master [get_property $instance ref_name]
    set where "[get_full_name $pin] ($master)"
    if {[dict exists $flops [get_full_name $instance]]} {
      set verdict "PASS $name: driven by $where"
      if {[llength $stages]} {
        append verdict " through [join $stages {, }]"
      }
      break
    }
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set verdict "FAIL $name: driven by $where, which is neither a flop nor a buffer or inverter"
      break
    }
    if {[llength $stages] >= 32} {
      set verdict "FAIL $name: more than 32 buffers and inverters before any other cell"
      break
    }
    lappend stages $master
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    set net [get_nets -quiet -of_objects [lindex $inputs 0]]
    if {[llength $inputs] != 1 || [llength $net] != 1} {
      set verdict "FAIL $name: $where has no single input net"
      break
    }
  }
  puts "register_outputs: $verdict"
  incr [expr {[string match PASS* $verdict] ? "passed" : "failed"}]
}

puts "register_outputs: $passed passed, $failed failed"
exit [expr {$failed > 0}]
