# Fill and final views

read_db $::env(DESIGN_DIR)/5_4_vt_swap.odb
source [file join [file dirname [info script]] setup.tcl]

# Fill the empty sites
# Each flavour's rows need fillers of the same implant, so every flavour's
# fillers are offered. Decap cells are left out, because they would be placed
# after routing against wires that were not routed around them.
filler_placement {
  FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose
check_supplies

# Write the database, the layout for streaming and the netlist
write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
write_verilog $design_dir/6_final.v

# Extract the parasitics for the project's own clock report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $design_dir/6_final.spef
