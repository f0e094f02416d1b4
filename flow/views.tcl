# Hand-off views of one corner

set flow_corners [list $::env(VIEW_CORNER)]
read_db $::env(DESIGN_DIR)/6_final.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# Constrain the model from clk_in alone
# write_timing_model relates each arc to the port of a clock's source, so
# with the divided and forwarded clocks defined the AXI, interrupt and sample
# ports got no arcs, and the forwarded clocks arcs to themselves. The model's
# constraints therefore keep only clk_core on clk_in, which reaches the clk_h
# and clk_q registers through their gates, and count the port delays from it.
# The driving cells go too, because the model would add an input's driving
# cell to every arc from it, which the integrator's own drivers already count.
set views $design_dir/views
file mkdir $views
set sdc [open constraints/crepe_hse_func.sdc]
set text [read $sdc]
close $sdc
foreach {pattern replacement expected} {
  {create_generated_clock [^\n]*\\\n[^\n]*\n} {} 4
  {set_clock_uncertainty -setup [0-9]+ \[get_clocks clk_[hq](_out)?\]\n} {} 4
  {set_driving_cell [^\n]*\n} {} 1
  {-clock clk_[hq]_out } {-clock clk_core } 10
} {
  set count [regsub -all -- $pattern $text $replacement text]
  if {$count != $expected} {
    error "views: '$pattern' matched $count times in the functional SDC, expected $expected"
  }
}
set view_sdc $design_dir/crepe_hse_func_views.sdc
set sdc [open $view_sdc w]
puts -nonewline $sdc $text
close $sdc
# The forwarded clock ports are left as plain outputs here, with only their
# delay from clk_in, so the endpoint check of read_constraints does not apply.
read_spef $design_dir/6_final.spef
read_sdc $view_sdc

# Write the timing model
set corner [lindex $flow_corners 0]
write_timing_model -library_name crepe_hse_$corner -cell_name crepe_hse $views/crepe_hse_$corner.lib

# Write the abstract, the netlist and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/crepe_hse.lef
  write_verilog $views/crepe_hse.v
  file copy -force $design_dir/6_final.gds $views/crepe_hse.gds
  file copy -force constraints/crepe_hse_func.sdc constraints/crepe_hse_shift.sdc $views
}

# Copy the parasitics under the corner's name
# The kit has one extraction rule set, so both corners carry the same SPEF.
file copy -force $design_dir/6_final.spef $views/crepe_hse_$corner.spef
