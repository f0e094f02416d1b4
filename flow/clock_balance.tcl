# Clock tree balance and setup repair

# With both corners in one session, OpenSTA gives the divided clocks the slow
# corner's source latency at the fast corner too, so this stage times the slow
# corner alone and hold at the fast corner is repaired in a stage of its own.
# Repair uses the functional constraints that sign-off uses, in which scan is
# off.
set flow_corners {slow}
read_db $::env(DESIGN_DIR)/4_1_clock_tree.odb
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints constraints/crepe_hse_func.sdc
source [file join [file dirname [info script]] clock_cells.tcl]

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

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin max]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Put a clock buffer between a net and some of its loads
# The buffer is made in the database, because cells that the tool names
# after nets carry brackets that a name search misreads.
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

# Delay the root registers to the core tree's mean
# The phase counter, the settle count, the core gate enable and the core
# reset synchronizer run on the ungated root, about 250 ps ahead of the
# tree leaves. The phase counter
# is read across every ratio and all of them belong to the core clock, so
# their buffer is moved behind a chain of delay buffers near the mux, sized
# from the delay that one buffer adds and corrected once.
set root_buffer [$block findInst root_registers]
set root_pins {}
foreach iterm [[[$root_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set root_box [$root_buffer getBBox]
set root_location [list [expr {double([$root_box xMin]) / $dbu}] [expr {double([$root_box yMin]) / $dbu}]]
set core_mean [lindex [domain_arrivals clk_core] 0]
set step 25.0
set added 0
for {set round 0} {$round < 2} {incr round} {
  set before [mean_arrival $root_pins]
  set count [expr {int(round(($core_mean - $before) / $step))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_clock_buffer [list [$root_buffer findITerm A]] [clock_cell BUFx4] root_delay_$added $root_location
    incr added
  }
  global_connect
  estimate_parasitics -placement
  set mean [mean_arrival $root_pins]
  if {$count > 0} {
    set step [expr {max(5.0, ($mean - $before) / $count)}]
  }
}
puts [format "cts: %d root registers behind %d delay buffers at a mean of %.1f ps (clk_core %.1f ps)" \
  [llength $root_pins] $added $mean $core_mean]

# Size the tree toward one mean
# Each tree cell is sized from the mean arrival at the registers below it,
# one level at a time from the H-levels down to the leaf drivers and then
# once more over the last two levels: a branch that arrives late gets a
# stronger cell, one that arrives early a weaker one, by up to three sizes
# for 12 ps each, toward the mean of all three clocks. Skew within each clock and the
# alignment between them close together.
set ladders [list \
  [lmap size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {clock_cell $size}] \
  [lmap size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {clock_cell $size}]]

proc output_term {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# Worst slew at a tree cell's loads, in ps at SS
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[output_term $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Collect the register and SRAM clock pins below a tree cell
proc subtree_pins {inst} {
  set pins {}
  foreach iterm [[[output_term $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
      lappend pins {*}[subtree_pins $load]
    } else {
      lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

set levels [dict create h1 {} h2 {} region {} leaf {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_clkgen/* $name]} continue
  if {![regexp {^clk_(core|h|q)_(h1|h2|region|leaf)_[0-9]+$} $name - - level]} {
    if {![string match ICG* $master]} continue
    set level leaf
  }
  set pins [subtree_pins $inst]
  if {[llength $pins]} {
    dict lappend levels $level [list $inst $pins]
  }
}

set all_pins {}
foreach clock {clk_core clk_h clk_q} {
  lappend all_pins {*}[dict get $clock_pins $clock]
}
# A cell is made weaker only while its loads see under 45 ps at SS, so that
# sizing keeps within the clock pin slew limit below.
set tolerance 6.0
set weaken_limit 45.0
set slew_limit 75.0
foreach {level rounds} {h1 2 h2 3 region 4 leaf 5 region 2 leaf 2} {
  for {set round 0} {$round < $rounds} {incr round} {
    set target [mean_arrival $all_pins]
    set offsets {}
    set slews {}
    foreach cell [dict get $levels $level] {
      lappend offsets [expr {[mean_arrival [lindex $cell 1]] - $target}]
      lappend slews [load_slew [lindex $cell 0]]
    }
    set changed 0
    foreach cell [dict get $levels $level] offset $offsets slew $slews {
      if {abs($offset) <= $tolerance} continue
      set inst [lindex $cell 0]
      set master [[$inst getMaster] getName]
      set steps [expr {max(-3, min(3, int(round($offset / 12.0))))}]
      if {$steps == 0} {
        set steps [expr {$offset > 0 ? 1 : -1}]
      }
      if {$steps < 0 && $slew >= $weaken_limit} continue
      foreach ladder $ladders {
        set index [lsearch -exact $ladder $master]
        if {$index < 0} continue
        set index [expr {max(0, min([llength $ladder] - 1, $index + $steps))}]
        if {[lindex $ladder $index] ne $master} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $index]]
          incr changed
        }
      }
    }
    estimate_parasitics -placement
    puts [format "cts: sizing %s round %d, target %.1f ps, %d of %d cells resized" \
      $level $round $target $changed [llength [dict get $levels $level]]]
    if {!$changed} break
  }
}
report_arrivals sized

# Hold the clock pins' slew
# Sizing toward the mean left 354 enable gates at ICGx1, some driving 16
# registers, and run pass5 failed sign-off's clock pin slew on 1,671 pins
# (118 ps at TT against the kit's 60 ps). On pass5 those pins read at least
# 88.6 ps at SS, and their TT slew was 0.67 times their SS slew, so any tree
# cell whose loads see more than 75 ps at SS on the placement estimate is
# made one size stronger, round by round, at the cost of some skew.
for {set round 0} {$round < 4} {incr round} {
  sta::find_timing
  set changed 0
  set over 0
  set worst 0.0
  dict for {level cells} $levels {
    foreach cell $cells {
      set inst [lindex $cell 0]
      set slew [load_slew $inst]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $slew_limit} continue
      incr over
      set master [[$inst getMaster] getName]
      foreach ladder $ladders {
        set index [lsearch -exact $ladder $master]
        if {$index < 0 || $index == [llength $ladder] - 1} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
        incr changed
      }
    }
  }
  puts [format "cts: clock slew round %d, worst %.1f ps, %d cells over %.0f ps, %d made stronger" \
    $round $worst $over $slew_limit $changed]
  if {!$changed} break
  estimate_parasitics -placement
}
dict for {level cells} $levels {
  foreach cell $cells {
    set slew [load_slew [lindex $cell 0]]
    if {$slew > $slew_limit} {
      puts [format "cts: %s (%s) still drives loads at %.1f ps at SS" \
        [[lindex $cell 0] getName] [[[lindex $cell 0] getMaster] getName] $slew]
    }
  }
}
report_arrivals slew

# Drive the forwarded clocks to their pins
# Each port takes its clock from the root of its tree through a chain of
# buffers along the way to the pin, one every 30 um, and is then delayed to
# the mean arrival of its domain's registers, so the interface registers
# outside see the clock that the block's own registers see.
set chain_cell [clock_cell BUFx4]
set delay_cell [clock_cell BUFx4]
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

  # Tap the gate output beside the tree's top driver
  set net [[[$block findInst $gate] findITerm GCLK] getNet]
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

# Legalize the new cells
detailed_placement
check_placement -verbose

# Repair setup at the slow corner
puts "cts: repair_timing"
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0
global_connect
detailed_placement
check_placement -verbose
report_arrivals repaired

# Report the slack
report_worst_slack -max
report_worst_slack -min
report_tns

check_macros
check_supplies
write_db $design_dir/4_2_clock_balance.odb
