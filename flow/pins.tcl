# Pin sides

# Collect the ports by edge
set north_ports {}
set west_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[string match smp_* [$bterm getName]] || [$bterm getName] eq "clk_q_out"} {
    lappend north_ports [$bterm getName]
  } else {
    lappend west_ports [$bterm getName]
  }
}

# Keep the west pins above the macros on that edge
# M4 pins that face a macro's obstruction would need an escape on M5 over the macro.
set die [$block getDieArea]
set core [$block getCoreArea]
set west_low [$die yMin]
set north_left [$die xMax]
set north_right [$die xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] <= [$core xMin]} {
    set west_low [expr {max($west_low, [$box yMax])}]
  }
  if {[$core yMax] - [$box yMax] < 0.1 * [$block getDbUnitsPerMicron]} {
    set north_left [expr {min($north_left, [$box xMin])}]
    set north_right [expr {max($north_right, [$box xMax])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set west_range "[expr {$west_low / $dbu + 2.0}]-[expr {[$die yMax] / $dbu - 2.0}]"
set north_range "[expr {double($north_left) / $dbu}]-[expr {double($north_right) / $dbu}]"

# Samples and clk_q_out above the snapshot bank, the rest on the west edge
set_io_pin_constraint -pin_names $north_ports -region top:$north_range
set_io_pin_constraint -pin_names $west_ports -region left:$west_range
puts "pins: [llength $west_ports] west in $west_range um, [llength $north_ports] north in $north_range um"
