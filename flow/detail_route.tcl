# Detailed routing

read_db $::env(DESIGN_DIR)/5_1_global_route.odb
source [file join [file dirname [info script]] setup.tcl]

# Route signals and clocks on M2 to M7
# The layers come from set_routing_layers in the stage setup.
set reports $design_dir/reports
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Check antennas on the real wires
check_antennas -report_file $reports/antenna_route.rpt

write_db $design_dir/5_2_route.odb
