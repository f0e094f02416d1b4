# Hold repair at the fast corner

# Pick the step
# Make runs functional hold, then shift hold, then a check of functional
# hold, each in a session of its own with the mode's sign-off constraints.
set step $::env(HOLD_STEP)
set steps {
  func  {crepe_hse_func.sdc 4_2_clock_balance.odb 4_3_hold_func.odb}
  shift {crepe_hse_shift.sdc 4_3_hold_func.odb 4_cts.odb}
  check {crepe_hse_func.sdc 4_cts.odb {}}
}
if {![dict exists $steps $step]} {
  error "HOLD_STEP is $step, not one of [dict keys $steps]"
}
lassign [dict get $steps $step] sdc input output

set flow_corners {fast}
read_db $::env(DESIGN_DIR)/$input
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# Read the mode's constraints once the wires are estimated
# The ports' reference register is chosen from the clock arrivals, which
# need the wires. Shift mode holds most of the functional logic constant by
# case analysis, which leaves its endpoints unconstrained, so that SDC skips
# the flow's endpoint check.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {$step eq "shift"} {
  read_sdc constraints/$sdc
} else {
  read_constraints constraints/$sdc
}

proc report_hold {label} {
  puts [format "hold: %s %s, WNS %.2f ps, TNS %.2f ps, %d endpoints" $label $::step \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}
report_hold before
if {$step eq "check"} {
  exit
}

# Repair hold with a margin for the slow corner's setup
# The buffers are sized for the fast corner alone, so 5 ps is kept in hand.
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 5
global_connect
detailed_placement
check_placement -verbose
report_hold after
puts "hold: $step added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"

check_macros
check_supplies
write_db $design_dir/$output
