# Detailed placement

read_db $::env(DESIGN_DIR)/3_2_scan_stitch.odb
source [file join [file dirname [info script]] setup.tcl]
read_constraints constraints/crepe_hse_flow.sdc

# Buffer slew, capacitance and the high-fanout nets
# scan_en and the domain resets reach every flop, so they are buffered here
# on real positions rather than left to the placer. Both modes are free
# here, and a margin is kept so that routing does not push a pin over.
puts "detail_place: repair_design"
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
global_connect

# Legalize
puts "detail_place: legalize"
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup on the legal placement
# Scan is held off as in the functional constraints, so that the scan
# inputs are not timed with the functional clocks.
puts "detail_place: repair_timing"
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
global_connect
detailed_placement
check_placement -verbose

check_macros
check_supplies
write_db $design_dir/3_place.odb
