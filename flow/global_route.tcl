# Global routing

read_db $::env(DESIGN_DIR)/4_cts.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/crepe_hse_func.sdc
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] routing_layers.tcl]

# Route, and stop on overflow
# The congestion report is kept for the layout review.
set reports $design_dir/reports
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed parasitics
# The cells that repair adds or sizes are legalized and their nets routed
# again, without touching the rest.
puts "global_route: repair_design and repair_timing"
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Report the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Check antennas
# The ASAP7 technology file has no antenna rules, so nothing is expected.
check_antennas -report_file $reports/antenna_grt.rpt

check_macros
check_supplies
write_db $design_dir/5_1_global_route.odb
