# Hold repair at the fast corner

set flow_corners {fast}
read_db $::env(DESIGN_DIR)/4_2_clock_balance.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/crepe_hse_flow.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold with a margin for the slow corner's setup
# The buffers are sized for the fast corner alone, so 5 ps is kept in hand.
report_worst_slack -min
repair_timing -hold -hold_margin 5
global_connect
detailed_placement
check_placement -verbose
report_worst_slack -min
report_tns

check_macros
check_supplies
write_db $design_dir/4_cts.odb
