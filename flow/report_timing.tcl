# Placed timing at the slow corner

read_db $::env(DESIGN_DIR)/detail_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_sdc constraints/crepe_hse_func.sdc
estimate_parasitics -placement

set report $design_dir/reports/place_timing.rpt

# Check the constraints
check_setup -verbose > $design_dir/reports/place_check_setup.rpt

# Worst path of each clock
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
puts [exec cat $report]
