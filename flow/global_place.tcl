# Global placement

read_db $::env(DESIGN_DIR)/2_4_scan.odb
source [file join [file dirname [info script]] setup.tcl]
read_constraints constraints/crepe_hse_flow.sdc
check_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Aim ten points above the cells' share of the free rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set density [expr {min(0.85, $cell_area / $row_area + 0.10)}]
puts [format "global_place: cells %.0f um2 in %.0f um2 of rows, density %.2f" $cell_area $row_area $density]

# Fix the clock generator at the core centre
# The mux and the three gates sit side by side, so the trees start at one
# point with one cell delay between the root and each branch.
source [file join [file dirname [info script]] clock_generator.tcl]

# Spread the cells without the pins
puts "global_place: first pass without pins"
global_placement -skip_io -density $density

# Place the pins beside their logic
# The edge constraints of the floorplan are kept in the database.
place_pins -hor_layers M4 -ver_layers M5

# Buffer the ports beside their pins
source [file join [file dirname [info script]] port_buffers.tcl]

# Place with congestion, without timing
# Timing-driven placement calls the resizer at each of its overflow steps,
# and at this size its buffer-removal pass alone ran for over half an hour.
# Timing is repaired once, after stitching, on the legal placement.
puts "global_place: second pass with pins"
global_placement -routability_driven -density $density

# Spread the tie cells
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H
global_connect

check_macros
check_supplies
write_db $design_dir/3_1_global_place.odb
