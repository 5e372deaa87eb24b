# Writes the cell wrappers and the testbench of the shift simulation.
# tclsh generate.tcl DESIGN WORK_DIR MODEL_DIR {NETLIST ...} {{CHAINS_FILE {OFFSET ...}} ...}

proc fail {message} {
  puts "scan_shift: FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

lassign $argv design work_dir model_dir netlists chain_lists
if {[llength $argv] != 5} {
  fail "generate.tcl takes 5 arguments, got [llength $argv]"
}

# cells of the netlists
set cells [dict create]
set design_ports {}
foreach netlist $netlists {
  set text [read_text $netlist]
  foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(} $text] {
    dict set cells $cell 1
  }
  if {[regexp -line "^module $design\\s*\\(" $text]} {
    set header [string range $text [string first "module $design" $text] end]
    set header [string range $header 0 [string first "endmodule" $header]]
    foreach {match direction range name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
      lappend design_ports [list $direction [string trim $range] $name]
    }
  }
}
if {![llength $design_ports]} {
  fail "no module $design among $netlists"
}
if {![dict size $cells]} {
  fail "no kit cell in $netlists"
}

# kit models of the combinational cells
set models [dict create]
foreach path [glob -nocomplain $model_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v] {
  set text [read_text $path]
  foreach module [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*)$} $module -> name ports body]} {
      continue
    }
    set directions {}
    foreach {declaration direction names} [regexp -all -inline -line {^\s*(input|output)\s+([^;]+);} $body] {
      foreach port [split $names ,] {
        dict set directions [string trim $port] $direction
      }
    }
    set list {}
    foreach port [split $ports ,] {
      set port [string trim $port]
      if {![dict exists $directions $port]} {
        fail "port $port of ${name}_ASAP7_75t_R has no direction in $path"
      }
      lappend list [list [dict get $directions $port] $port]
    }
    dict set models $name [list $path $list]
  }
}
if {![dict size $models]} {
  fail "no kit models in $model_dir"
}

# Other flavours reuse the RVT function. Sequential cells come from cells.v, and physical
# cells have no function.
set own {SDFHx1 DFFHQNx1 DFFHQNx3 ICGx1}
set wrappers [open $work_dir/flavours.v w]
set files {}
foreach cell [lsort [dict keys $cells]] {
  regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $cell -> base flavour
  if {$base in $own} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    puts $wrappers "module $cell;\nendmodule"
    continue
  }
  if {![dict exists $models $base]} {
    fail "no model for $cell"
  }
  lassign [dict get $models $base] path ports
  if {$path ni $files} {
    lappend files $path
  }
  if {$flavour eq "R"} {
    continue
  }
  set names [lmap port $ports {lindex $port 1}]
  puts $wrappers "module $cell ([join $names {, }]);"
  foreach port $ports {
    puts $wrappers "  [lindex $port 0] [lindex $port 1];"
  }
  puts $wrappers "  ${base}_ASAP7_75t_R rvt ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $wrappers "endmodule"
}
close $wrappers
set file [open $work_dir/models.f w]
puts $file [join $files \n]
close $file

# chains: {scan port, length}
set chains {}
foreach entry $chain_lists {
  lassign $entry path offsets
  set count 0
  foreach line [split [read_text $path] \n] {
    if {![string match chain* $line]} {
      continue
    }
    if {![regexp {^chain (\d+) domain (\S+) length (\d+) scan_in scan_in\[(\d+)\] scan_out scan_out\[(\d+)\]$} $line \
        -> index domain length port out_port] || $port != $out_port || $length < 1} {
      fail "line not understood in $path: $line"
    }
    foreach offset $offsets {
      lappend chains [list [expr {$port + $offset}] $length]
    }
    incr count
  }
  if {$count == 0} {
    fail "no chain in $path"
  }
}
set chains [lsort -integer -index 0 $chains]
set ports [lmap chain $chains {lindex $chain 0}]
if {[llength [lsort -unique $ports]] != [llength $ports]} {
  fail "scan ports used twice: $ports"
}

# testbench
# The shift clock drives every clock input of the level: scan_clk at the top, and clk_core and
# clk_mem at the channel, which the top's root muxes feed from scan_clk in shift.
set clocks [expr {$design eq "tfc_top" ? {scan_clk} : {clk_core clk_mem}}]
set width [expr {[lindex $ports end] + 1}]
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
set packet 96
set tail 32
set bench [open $work_dir/scan_shift_tb.sv w]
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_shift_tb;"
puts $bench "  reg shift_clock = 0;"
set connections {}
foreach port $design_ports {
  lassign $port direction range name
  if {$direction eq "output"} {
    puts $bench "  wire $range $name;"
  } elseif {$name in $clocks} {
    puts $bench "  wire $range $name = shift_clock;"
  } elseif {$name eq "scan_in"} {
    puts $bench "  reg $range scan_in = 'x;"
  } elseif {$name in {test_mode scan_en} || [string match *_n $name]} {
    puts $bench "  wire $range $name = '1;"
  } else {
    puts $bench "  wire $range $name = '0;"
  }
  lappend connections ".$name\($name\)"
}
if {![regexp {scan_in} $connections] || ![regexp {scan_out} $connections]} {
  fail "$design has no scan_in and scan_out ports"
}
puts $bench "  $design dut ([join $connections {, }]);"
puts $bench "
  localparam int CHAINS = [llength $chains];
  int PORT \[CHAINS\];
  int LENGTH \[CHAINS\];
  localparam int PACKET = $packet;
  localparam int TAIL = $tail;
  localparam int LONGEST = $longest;

  always #5 shift_clock = ~shift_clock;

  // A short packet, a walking one and then alternating bits, travels each chain between zeros.
  // Only the stages that hold it toggle, which keeps the logic behind the flops quiet.
  function automatic bit pattern(int bit_index);
    if (bit_index < 0 || bit_index >= PACKET) return 0;
    if (bit_index < 32) return bit_index == 0;
    return bit_index\[0\];
  endfunction

  int errors \[CHAINS\];
  int first_error \[CHAINS\];
  int arrival \[CHAINS\];
  int compared \[CHAINS\];
  int passed = 0;
  int failed = 0;

  initial begin
[join [lmap chain $chains {format "    PORT\[%d\] = %d;\n    LENGTH\[%d\] = %d;" [lsearch -exact $chains $chain] [lindex $chain 0] [lsearch -exact $chains $chain] [lindex $chain 1]}] \n]
    for (int i = 0; i < CHAINS; i++) begin
      errors\[i\] = 0;
      first_error\[i\] = -1;
      arrival\[i\] = -1;
      compared\[i\] = 0;
    end

    // Every stage starts unknown and the packet follows unknown bits, so the first known bit
    // out is the walking one, whatever the chain's length. Each stage inverts (QN only), so a
    // chain of odd length returns the pattern inverted.
    @(negedge shift_clock);
    for (int cycle = 0; cycle < LONGEST + PACKET + TAIL; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        bit expected;
        expected = pattern(cycle - LENGTH\[i\]) ^ LENGTH\[i\]\[0\];
        if (cycle >= LENGTH\[i\] && cycle < LENGTH\[i\] + PACKET + TAIL) begin
          compared\[i\]++;
          if (scan_out\[PORT\[i\]\] !== expected) begin
            errors\[i\]++;
            if (first_error\[i\] < 0) first_error\[i\] = cycle;
          end
        end
        if (arrival\[i\] < 0 && !\$isunknown(scan_out\[PORT\[i\]\])) arrival\[i\] = cycle;
        scan_in\[PORT\[i\]\] = pattern(cycle);
      end
      @(negedge shift_clock);
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (errors\[i\] == 0 && arrival\[i\] == LENGTH\[i\]) begin
        passed++;
        \$display(\"scan_shift: PASS chain scan_in\[%0d\] to scan_out\[%0d\], length %0d, first one out after %0d cycles, %0d bits compared\",
          PORT\[i\], PORT\[i\], LENGTH\[i\], arrival\[i\], compared\[i\]);
      end else begin
        failed++;
        \$display(\"scan_shift: FAIL chain scan_in\[%0d\] to scan_out\[%0d\], length %0d, first one out after %0d cycles, %0d of %0d bits wrong from cycle %0d\",
          PORT\[i\], PORT\[i\], LENGTH\[i\], arrival\[i\], errors\[i\], compared\[i\], first_error\[i\]);
      end
    end
    \$display(\"scan_shift: %0d passed, %0d failed\", passed, failed);
    \$finish;
  end
endmodule"
close $bench
puts "scan_shift: [llength $chains] chains of $design, longest $longest, [dict size $cells] kit cell types"
