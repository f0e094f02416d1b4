# Placed timing at the slow corner

read_db $::env(DESIGN_DIR)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_constraints constraints/crepe_hse_func.sdc
estimate_parasitics -placement

set report $design_dir/reports/place_timing.rpt
set summary [open $report w]

# Sum the setup slack of each clock
set worst [dict create]
set total [dict create]
set failing [dict create]
foreach clock [all_clocks] {
  dict set worst [get_name $clock] 0.0
  dict set total [get_name $clock] 0.0
  dict set failing [get_name $clock] 0
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set target [$path_end target_clk]
  set clock [expr {$target eq "NULL" ? "unclocked" : [get_name $target]}]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $worst $clock]} {
    dict set worst $clock 0.0
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  dict set worst $clock [expr {min([dict get $worst $clock], $slack)}]
  dict set total $clock [expr {[dict get $total $clock] + $slack}]
  dict incr failing $clock
}
puts $summary [format "%-10s %10s %12s %9s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [dict keys $worst] {
  puts $summary [format "%-10s %10.1f %12.1f %9d" $clock [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock]]
}
close $summary

# Worst paths of each clock
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
puts [exec cat $report]
