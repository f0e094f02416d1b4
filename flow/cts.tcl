# Clock trees

read_db $::env(DESIGN_DIR)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_constraints constraints/crepe_hse_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, close to M1, while the trees are
# routed on M4 to M7 and mostly on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Size the clock gates up
# Synthesis maps every gate to ICGx1, whose output slew reached 300 ps on a
# short net. Each gate now drives the root of a tree. The clock generator's
# own cells are sized where they are placed.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
  }
}

# Buffer the clock ports
# The trunks from the west edge to the mux at the centre are driven from
# the pins rather than by the outside driver.
foreach port {clk_in scan_clk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes]
  set location [list [expr {double([[lindex $pin_box 0] xMax]) / $dbu + 1.0}] \
    [expr {double([[lindex $pin_box 0] yMin]) / $dbu}]]
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_L -location $location -buffer_name ${port}_buffer
}
detailed_placement
check_placement -verbose

# Take the SRAM clock pins off their gates
# Each SRAM has its own gate, whose clock pin is a leaf of the register tree.
# Off its net, the macro pin is not put on a separate macro tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# Take the forwarded clock ports off the trees
set forwarded [dict create \
  clk_h_out [[$block findInst u_clkgen/u_gate_h/u_icg] findITerm GCLK] \
  clk_q_out [[$block findInst u_clkgen/u_gate_q/u_icg] findITerm GCLK]]
dict for {port gate} $forwarded {
  [$block findBTerm $port] disconnect
}

# Drop the forwarded clocks until the trees are built
# The tree builder stops on a generated clock that shares a net with its
# master (CTS-0114). The SDC is read again after the trees.
delete_generated_clock [get_clocks [dict keys $forwarded]]

# Build the trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr half \
  -no_insertion_delay \
  -dont_use_dummy_load

# Hang the SRAM clock pins back on their gates
foreach {iterm net} $sram_clocks {
  $iterm connect $net
}

check_macros
write_db $design_dir/4_1_clock_tree.odb
