# Clock tree balance and setup repair

# With both corners in one session, OpenSTA gives the divided clocks the slow
# corner's source latency at the fast corner too, so this stage times the slow
# corner alone and hold at the fast corner is repaired in a stage of its own.
set flow_corners {slow}
read_db $::env(DESIGN_DIR)/4_1_clock_tree.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_constraints constraints/crepe_hse_flow.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set forwarded [dict create clk_h_out u_clkgen/u_gate_h/u_icg clk_q_out u_clkgen/u_gate_q/u_icg]

# Rename the divider gates' output nets
# Synthesis named each after the port that it drove, and once the ports have
# nets of their own, a netlist would join a wire and a port of one name.
dict for {port gate} $forwarded {
  set gate_net [[[$block findInst $gate] findITerm GCLK] getNet]
  if {[$gate_net getName] eq $port} {
    $gate_net rename [string map {_out ""} $port]_gate
  }
}

# Hold the clock mux on clk_in while the trees are balanced
# With scan_mode free, paths from scan_mode through the mux into the trees
# would count as clock arrivals. The case is taken off before repair.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Sort the register clock pins by clock
set clock_pins [dict create clk_core {} clk_h {} clk_q {}]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $clock_pins $name]} {
      dict lappend clock_pins $name $pin
    }
  }
}

# Report the arrivals of each domain
# Clock arrivals are taken at the register clock pins, late and early.
proc pin_arrival {pin min_max} {
  sta::find_timing
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc domain_arrivals {clock} {
  global clock_pins
  sta::find_timing
  set late {}
  set early {}
  foreach pin [dict get $clock_pins $clock] {
    lappend late [pin_arrival $pin max]
    lappend early [pin_arrival $pin min]
  }
  set count [llength $late]
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  return [list $mean [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $count]
}

proc report_arrivals {step} {
  foreach clock {clk_core clk_h clk_q} {
    lassign [domain_arrivals $clock] mean late_min late_max early_min early_max count
    puts [format "cts: %s %-8s %5d registers, late mean %6.1f ps, min %6.1f, max %6.1f, early min %6.1f, max %6.1f" \
      $step $clock $count $mean $late_min $late_max $early_min $early_max]
  }
}
report_arrivals built

# Put a clock buffer between a net and some of its loads
# The buffer is made in the database, because cells that the tree builder
# names after nets carry dividers and brackets that a name search misreads.
# Its output net takes another name, since a Verilog netlist cannot give an
# instance and a wire the same name.
proc insert_clock_buffer {loads master_name name location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# Delay the divided trees at their roots
# clk_h and clk_q reach fewer registers than clk_core, so their trees are
# shallower. Buffers between each gate and its tree bring their mean arrival
# to the core tree's, which keeps hold between the domains small.
set delay_cell BUFx4_ASAP7_75t_L
set core_mean [lindex [domain_arrivals clk_core] 0]
foreach {clock gate} {clk_h u_clkgen/u_gate_h/u_icg clk_q u_clkgen/u_gate_q/u_icg} {
  set gate_inst [$block findInst $gate]
  set gate_box [$gate_inst getBBox]
  set location [list [expr {double([$gate_box xMax]) / $dbu}] [expr {double([$gate_box yMin]) / $dbu}]]
  set step 15.0
  set added 0
  set mean [lindex [domain_arrivals $clock] 0]
  while {$mean < $core_mean - $step / 2 && $added < 24} {
    set root_net [[$gate_inst findITerm GCLK] getNet]
    insert_buffer -net [$root_net getName] -buffer_cell $delay_cell -location $location \
      -buffer_name ${clock}_root_delay_$added
    incr added
    estimate_parasitics -placement
    set before $mean
    set mean [lindex [domain_arrivals $clock] 0]
    set step [expr {max(5.0, $mean - $before)}]
  }
  puts [format "cts: %s delayed by %d buffers to a mean of %.1f ps (clk_core %.1f ps)" \
    $clock $added $mean $core_mean]
}
# Delay the root registers and the core gate's own registers
# The phase counter, the core enable and the reset synchronizers are clocked
# by the root ahead of the gates, about 400 ps before the core registers that
# their outputs reach, so the whole core reset took hold buffers and then
# missed setup by 150 ps. The registers on the core gate's own tree are
# 250 ps early for the same reason. Both are delayed to the core tree's mean.
proc clock_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      lappend sinks {*}[clock_sinks $load]
    } else {
      lappend sinks [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# Tell whether a clock load is a gate, or buffers one
proc reaches_gate {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 1
  }
  if {![regexp {^(BUF|INV)} $master]} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [reaches_gate [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Find the register branches of the root tree, by net
proc register_branches {net} {
  set branches [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![reaches_gate $load]} {
      dict lappend branches $net $iterm
    } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      set branches [dict merge $branches [register_branches [[$load findITerm Y] getNet]]]
    }
  }
  return $branches
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin max]}]
  }
  return [expr {$total / [llength $pins]}]
}

set root_nets [list [[[$block findInst u_clkgen/u_clock_mux] findITerm Y] getNet] \
  [[[$block findInst u_clkgen/u_gate_core/u_icg] findITerm GCLK] getNet]]
set branches {}
foreach root_net $root_nets {
  dict for {net loads} [register_branches $root_net] {
    set box [[[lindex $loads 0] getInst] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set group [insert_clock_buffer $loads BUFx12f_ASAP7_75t_L root_registers_[llength $branches] $location]
    lappend branches [list $group $location [clock_sinks $group]]
  }
}
global_connect
estimate_parasitics -placement

# Insert each branch's chain at once, then correct it once
# A full parasitic update per buffer took minutes for each branch, so the
# chains are sized from the delay that one chain buffer added at the divided
# roots (26 ps) and then from the delay measured on the branch.
set step 26.0
set steps [dict create]
set counts [dict create]
for {set round 0} {$round < 2} {incr round} {
  set before [dict create]
  foreach branch $branches {
    lassign $branch group location pins
    set mean [mean_arrival $pins]
    dict set before $group $mean
    set branch_step [expr {[dict exists $steps $group] ? [dict get $steps $group] : $step}]
    set count [expr {int(round(($core_mean - $mean) / $branch_step))}]
    dict set counts $group $count
    for {set index 0} {$index < $count} {incr index} {
      insert_clock_buffer [list [$group findITerm A]] $delay_cell [$group getName]_delay_${round}_$index $location
    }
  }
  global_connect
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch group location pins
    set count [dict get $counts $group]
    set mean [mean_arrival $pins]
    set measured [expr {$count > 0 ? ($mean - [dict get $before $group]) / $count : $step}]
    dict set steps $group [expr {max(5.0, $measured)}]
    if {$round == 1} {
      puts [format "cts: %d root or core-gate registers at a mean of %.1f ps (clk_core %.1f ps)" \
        [llength $pins] $mean $core_mean]
    }
  }
}
report_arrivals balanced

# Drive the forwarded clocks to their pins
# Each port takes its clock from the root of its tree through a chain of
# buffers along the way to the pin, one every 30 um, and is then delayed to
# the mean arrival of its domain's registers, so the interface registers
# outside see the clock that the block's own registers see.
set chain_cell BUFx4_ASAP7_75t_L
set db [ord::get_db]
set chain_master [$db findMaster $chain_cell]
dict for {port gate} $forwarded {
  set clock [string map {_out ""} $port]
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate_box [[$block findInst $gate] getBBox]
  set start_x [$gate_box xMax]
  set start_y [$gate_box yMin]
  set length [expr {(abs($pin_x - $start_x) + abs($pin_y - $start_y)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($length / 30.0)))}]

  # Tap the net that feeds the tree after the root delay
  set net [[[$block findInst $gate] findITerm GCLK] getNet]
  while {1} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match *_root_delay_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {($stage + 0.5) / $stages}]
    set inst [odb::dbInst_create $block $chain_master ${port}_drive_$stage]
    $inst setLocation [expr {int($start_x + $fraction * ($pin_x - $start_x))}] \
      [expr {int($start_y + $fraction * ($pin_y - $start_y))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {$stage == $stages - 1} {
      set net [odb::dbNet_create $block ${port}_pin]
      $bterm connect $net
    } else {
      set net [odb::dbNet_create $block ${port}_drive_${stage}_clock]
    }
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  global_connect
  estimate_parasitics -placement

  # Delay the port to its domain's mean
  set mean [lindex [domain_arrivals $clock] 0]
  set last_pin [get_pins ${port}_drive_[expr {$stages - 1}]/Y]
  set arrival [pin_arrival $last_pin max]
  set added 0
  set step 15.0
  while {$arrival < $mean - $step / 2 && $added < 64} {
    insert_clock_buffer [list [[$block findInst ${port}_drive_0] findITerm A]] $delay_cell ${port}_delay_$added \
      [list [expr {double($start_x) / $dbu}] [expr {double($start_y) / $dbu}]]
    incr added
    global_connect
    estimate_parasitics -placement
    set before $arrival
    set arrival [pin_arrival $last_pin max]
    set step [expr {max(5.0, $arrival - $before)}]
  }
  puts [format "cts: %s driven through %d buffers and %d delay buffers, arrival %.1f ps (%s mean %.1f ps)" \
    $port $stages $added $arrival $clock $mean]
}

# Free scan_mode and scan_en again, so shift paths are repaired too
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Legalize the new cells
detailed_placement
check_placement -verbose

# Repair setup, then hold at the slow corner
puts "cts: repair_timing"
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
global_connect
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
report_arrivals repaired
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# Report the slack
report_worst_slack -max
report_worst_slack -min
report_tns

check_macros
check_supplies
write_db $design_dir/4_2_clock_balance.odb
