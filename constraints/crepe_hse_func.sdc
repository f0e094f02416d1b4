# Crepe-HSE functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 941.177 [get_ports clk_in]
set_clock_uncertainty -setup 28 [get_clocks clk_core]

# Half-rate clock
# The gate passes every second root pulse, so the clock rises on root edges
# 1 and 5 and keeps the root's high phase.
create_generated_clock -name clk_h -source [get_pins u_clkgen/u_gate_h/u_icg/CLK] \
  -master_clock clk_core -edges {1 2 5} [get_pins u_clkgen/u_gate_h/u_icg/GCLK]
set_clock_uncertainty -setup 56 [get_clocks clk_h]

# Quarter-rate clock
create_generated_clock -name clk_q -source [get_pins u_clkgen/u_gate_q/u_icg/CLK] \
  -master_clock clk_core -edges {1 2 9} [get_pins u_clkgen/u_gate_q/u_icg/GCLK]
set_clock_uncertainty -setup 113 [get_clocks clk_q]

# Forwarded clocks
create_generated_clock -name clk_h_out -source [get_pins u_clkgen/u_gate_h/u_icg/GCLK] \
  -master_clock clk_h -divide_by 1 [get_ports clk_h_out]
set_clock_uncertainty -setup 56 [get_clocks clk_h_out]

create_generated_clock -name clk_q_out -source [get_pins u_clkgen/u_gate_q/u_icg/GCLK] \
  -master_clock clk_q -divide_by 1 [get_ports clk_q_out]
set_clock_uncertainty -setup 113 [get_clocks clk_q_out]

set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode
# Scan is off in operation: the root takes clk_in and every flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# AXI4-Lite
# The fabric clocks these ports with clk_h_out, so the budgets count from that pin.
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay -clock clk_h_out -max 850 $axi_inputs
set_input_delay -clock clk_h_out -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay -clock clk_h_out -max 850 $axi_outputs
set_output_delay -clock clk_h_out -min 0 $axi_outputs

# Interrupt
set_output_delay -clock clk_h_out -max 940 [get_ports irq]
set_output_delay -clock clk_h_out -min 0 [get_ports irq]

# Sample ingest
set_input_delay -clock clk_q_out -max 1500 [get_ports {smp_data* smp_valid}]
set_input_delay -clock clk_q_out -min 0 [get_ports {smp_data* smp_valid}]
set_output_delay -clock clk_q_out -max 1500 [get_ports smp_ready]
set_output_delay -clock clk_q_out -min 0 [get_ports smp_ready]

# Resets
# The reset ports are asynchronous and end only in the reset synchronizers.
# Bound them to one core period so that every synchronizer of a port sees the
# assertion within one root cycle of the others.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_h_n rst_q_n}] 941.177
# The synchronizers release on their own clock, so the asynchronous edge has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_h_n rst_q_n}]

# Scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay -clock clk_core -max 4000 $scan_inputs
set_input_delay -clock clk_core -min 0 $scan_inputs
set_output_delay -clock clk_core -max 4000 $scan_outputs
set_output_delay -clock clk_core -min 0 $scan_outputs
# The scan ports carry data only while shifting, which the shift mode times
# at the same 4 ns budget, so in operation they are cut from the core clock.
set_false_path -from $scan_inputs
# The chain ends reach the scan outputs only while shifting, as above.
set_false_path -to $scan_outputs

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
