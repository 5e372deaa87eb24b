# repair_design without the hold cells
# Hold cells that a level frees for hold repair are too weak to drive a wire, so slew and
# capacitance repair never takes them.
proc repair_design_without_hold_cells {options} {
  global dont_use_cells
  set hold_cells {}
  foreach cell [get_lib_cells -quiet */HB*xp67_*] {
    set barred 0
    foreach pattern $dont_use_cells {
      set barred [expr {$barred || [string match $pattern [get_name $cell]]}]
    }
    if {!$barred} {
      lappend hold_cells $cell
    }
  }
  if {[llength $hold_cells]} {
    set_dont_use $hold_cells
  }
  repair_design {*}$options
  if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
  }
}
