# Clock generator placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Find the row through the centre
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax]} {
    break
  }
}
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]
set x [expr {[$row_box xMin] + ($centre_x - [$row_box xMin]) / $site_width * $site_width}]

# Size the mux and the gates for the trunk and the tree roots
set db [ord::get_db]
set cells {u_clkgen/u_clock_mux u_clkgen/u_gate_core/u_icg u_clkgen/u_gate_h/u_icg u_clkgen/u_gate_q/u_icg}
foreach name $cells size {AO22x2 ICGx4 ICGx4 ICGx4} {
  [$block findInst $name] swapMaster [$db findMaster ${size}_ASAP7_75t_L]
}

# Start right of any fixed cell in the way
# The tap columns cross every row, so the span is tested against them.
set span 0
foreach name $cells {
  incr span [[[$block findInst $name] getMaster] getWidth]
}
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[lsearch -exact $cells [$inst getName]] >= 0} continue
    set box [$inst getBBox]
    if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax] &&
        [$box xMax] > $x && [$box xMin] < $x + $span} {
      set x [expr {[$row_box xMin] + ([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width * $site_width}]
      set moved 1
    }
  }
}

# Place the mux and the three gates side by side
foreach name $cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  puts [format "clock_generator: %s at %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
