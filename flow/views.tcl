# Hand-off views of one corner

set flow_corners [list $::env(VIEW_CORNER)]
read_db $::env(DESIGN_DIR)/6_final.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/crepe_hse_func.sdc
read_spef $design_dir/6_final.spef

# Drive the clock port ideally
# The model would otherwise add the clock port's driving cell to every arc,
# which the integrator's own clock tree already counts.
set_input_transition 0 [get_ports clk_in]

# Write the timing model
set corner [lindex $flow_corners 0]
set views $design_dir/views
file mkdir $views
write_timing_model -library_name crepe_hse_$corner -cell_name crepe_hse $views/crepe_hse_$corner.lib

# Write the abstract, the netlist and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/crepe_hse.lef
  write_verilog $views/crepe_hse.v
  file copy -force $design_dir/6_final.gds $design_dir/6_final.spef $views
  file copy -force constraints/crepe_hse_func.sdc constraints/crepe_hse_shift.sdc $views
}
