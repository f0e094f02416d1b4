# Crepe-HSE scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 113 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift mode
# The root takes scan_clk, every divider and clock gate passes it, and the
# flops take their scan inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so the macros
# take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port against scan_clk
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan_reference -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_reference -max 4000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
