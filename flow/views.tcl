# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
read_db $::env(DESIGN_DIR)/6_final.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/crepe_hse_func.sdc

# Drive the clock port ideally
# The model adds the clock port's driving cell to every arc, which the
# integrator's own clock tree already counts.
set_input_transition 0 [get_ports clk_in]

# Extract the parasitics
set views $design_dir/views
file mkdir $views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/crepe_hse_$corner.spef

# Write the timing model
write_timing_model -library_name crepe_hse_$corner -cell_name crepe_hse $views/crepe_hse_$corner.lib

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/crepe_hse.lef
  write_verilog $views/crepe_hse.v
  file copy -force constraints/crepe_hse_func.sdc constraints/crepe_hse_shift.sdc $views
}
