# ECO on the routed database

# Pick the step
# Make runs the steps in this order, each in a session of its own with one
# corner loaded. With both corners in one session the timer gives the divided
# clocks the slow corner's source latency at the fast corner too, so the
# repairs would chase hold misses that sign-off, one corner at a time, does
# not see. Setup, slew and capacitance are repaired at the slow corner, hold
# at the fast corner in each mode, and shift hold at the slow corner too: the
# scan inputs reach their first registers without a clock, and the late leaf
# clocks of the slow corner made it the worst (run pass5: -60.2 ps at SS,
# -37.3 ps at FF). Slew and capacitance are repaired first
# under the flow SDC, which leaves the scan enable free: both sign-off modes
# hold it constant, and repair skips a constant net. Repair sizes a net's
# buffers from its own estimate, which runs shorter than the routed wires
# (222 pins stayed up to 46 ps over on run pass4b without a margin), so it
# works to a margin of 20% (30% in the first step, below), in the hold steps
# at the fast corner too (138 pins over at FF on pass5 without it). Hold repair at the fast corner alone
# does not see setup at the slow one, and on the global-routed database its
# buffers on shared drivers cost up to 80 ps of setup in the channels, so
# setup is repaired once more after it, with the hold buffers kept.
# The electrical step also hangs registers on the nearest clone of their
# clock gate, the root_fast and root steps align the root registers with
# the core tree, and the forwarded step delays the forwarded clocks for their
# output hold in shift mode (all described with their procedures below).
set step $::env(ECO_STEP)
set steps {
  electrical {slow crepe_hse_flow.sdc 5_2_route.odb 5_3_eco_electrical.odb}
  root_fast {fast crepe_hse_func.sdc 5_3_eco_electrical.odb {}}
  root   {slow crepe_hse_func.sdc 5_3_eco_electrical.odb 5_3_eco_root.odb}
  design {slow crepe_hse_func.sdc 5_3_eco_root.odb 5_3_eco_design.odb}
  forwarded {fast crepe_hse_shift.sdc 5_3_eco_design.odb 5_3_eco_forwarded.odb}
  hold   {fast crepe_hse_func.sdc 5_3_eco_forwarded.odb 5_3_eco_hold.odb}
  shift  {fast crepe_hse_shift.sdc 5_3_eco_hold.odb 5_3_eco_shift.odb}
  shift_slow {slow crepe_hse_shift.sdc 5_3_eco_shift.odb 5_3_eco_shift_slow.odb}
  setup  {slow crepe_hse_func.sdc 5_3_eco_shift_slow.odb 5_3_eco_setup.odb}
  route  {slow crepe_hse_func.sdc 5_3_eco_setup.odb 5_3_eco.odb}
}
if {![dict exists $steps $step]} {
  error "ECO_STEP is $step, not one of [dict keys $steps]"
}
lassign [dict get $steps $step] flow_corners sdc input output

# A dry run stands global-route parasitics in for extraction and stops ahead
# of detailed routing, so that the repairs can be tried on a database that
# is only routed globally.
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) eq "1"}]

set step_start [clock seconds]
set last_time $step_start
proc progress {message} {
  global last_time step_start
  set now [clock seconds]
  puts [format "eco: %s (%d s, %d s into the step)" $message [expr {$now - $last_time}] [expr {$now - $step_start}]]
  set last_time $now
}

read_db $::env(DESIGN_DIR)/$input
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
set ::clock_tree_built 1

# Read the mode's constraints once the wires are annotated
# The SDC sets each port's delay from the register nearest the mean clock
# arrival, as sign-off does after reading its SPEF, so the constraints are
# read after the parasitics. Shift mode holds most of the functional logic
# constant by case analysis, which leaves its endpoints unconstrained, so
# that SDC skips the flow's endpoint check.
proc read_mode_constraints {} {
  global step sdc
  if {[string match shift* $step]} {
    read_sdc constraints/$sdc
  } else {
    read_constraints constraints/$sdc
  }
}
set_wire_rc -clock -layer M5

# Estimate signal wires at twice the platform's resistance
# The nets that the repairs change are estimated until the last step routes
# them. In run pass6 the 1,557 such nets of the setup step read a median
# load slew within 1% of their routed value at the platform's resistance, but
# the 107 of them whose routed slew exceeded 200 ps read a median of 1.81
# times less (up to 2.59): all were repeater nets of 56 to 105 loads that the
# first step's repair had made, and one of them, with 96 loads and 348 ps
# routed (136 ps estimated), cost the worst setup path 97 ps. At twice the
# resistance those 107 read a median of 1.15 times less and all 1,557 a
# median of 0.99; at three times the estimate ran 17% over on them and found
# 768 slew misses that routing does not show. A few nets stay far under
# (one of 96 loads at 1.73 times less), so the first step repairs slew with
# a margin of 30%: on release 1.0's routed database that inserted 768
# buffers in 468 nets, against 246 in 196 at 20%. A fan-out limit of 40
# (1,703 buffers) was tried in run pass7 and left -228.5 ps of setup, and
# its repair stopped with GRT-0703 while removing a buffer.
set scene [sta::cmd_scene]
set_wire_rc -signal \
  -resistance [expr {2.0 * [est::wire_signal_resistance $scene] * 1e-9}] \
  -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set block [ord::get_db_block]
set reports $design_dir/reports
progress "step $step, $input read at the $flow_corners corner with $sdc[expr {$dry_run ? ", dry run" : ""}]"

# Stop on a net that the detailed router could not route
# The detailed router follows the guides of the global route that are kept
# in the database, so every signal net with two pins or more needs them.
proc check_guides {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] nets have no global route guides: [lrange $missing 0 9]"
  }
  puts "guides: every signal net of two pins or more has global route guides"
}
check_guides

# Print the slack and the violation counts
proc report_eco {label} {
  puts [format "eco: %-7s setup WNS %8.2f ps, TNS %10.2f ps, %5d endpoints | hold WNS %8.2f ps, TNS %10.2f ps, %5d endpoints | max slew %d pins, max capacitance %d pins" \
    $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Detailed routing and the final checks
if {$step eq "route"} {
  if {$dry_run} {
    estimate_parasitics -global_routing
    read_mode_constraints
    report_eco final
    report_check_types -max_slew -max_capacitance -violators
    error "dry run stopped ahead of detailed_route, $output not written"
  }

  # Route every signal net again on its guides
  # A detailed_route on the routed database, with only the changed nets'
  # wires taken off, left 266 nets open (checkConnectivity) in run pass4b,
  # and stopped with a segmentation fault at 29.6 GB when it was run again.
  # Every signal net's wires are therefore taken off, and the router follows
  # the guides: those of the unchanged nets are the main global route's, and
  # those of the changed nets the ECO steps' incremental global routes. The
  # layers come from set_routing_layers in the stage setup.
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  progress "wires taken off $unwired nets"
  detailed_route \
    -output_drc $reports/eco_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  progress "detailed_route"

  check_antennas -report_file $reports/antenna_eco.rpt
  progress "check_antennas"

  # Write the database ahead of extraction
  # extract_parasitics drops the router's patches, and a database written
  # after it failed sign-off's DRC in run pass5 (35,189 V1.M2.EN.2 markers
  # of 85,464 in its windows).
  check_macros
  check_supplies
  write_db $design_dir/$output
  progress "$output written"

  # Report the slow corner on the new wires
  set spef $design_dir/5_3_eco_$step.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_mode_constraints
  report_eco routed
  report_check_types -max_slew -max_capacitance -violators
  progress "extraction and report"
  exit
}

# Annotate the wires
# Outside a dry run the extracted parasitics are read back from a SPEF, as
# sign-off reads them. The source is then set to placement, so that only the
# nets that the repairs change are estimated again, from their pins, and every
# other net keeps its extracted values. The global routes read back with a
# routed database do not reach every pin of a net (RSZ-0074 in run pass4b),
# so they cannot serve as the estimate.
# The nets that an earlier step changed have no wires until the last step
# routes them, so the extraction leaves them out of the SPEF, and until
# release 1.0 every later step timed them as ideal wires: 1,535 nets in that
# run's shift_slow step, among them the reset net rst_h (16.1 fF of wire
# read as none). Every net is therefore estimated from placement first, and
# the SPEF then replaces the estimate on each net that it holds.
if {$dry_run} {
  estimate_parasitics -global_routing
} else {
  set spef $design_dir/5_3_eco_$step.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  estimate_parasitics -placement
  read_spef $spef
  est::set_parasitics_src placement
  puts "eco: [llength $unwired] nets without wires keep their placement estimate"
}
# In this state a netlist edit made outside the resizer stops the next
# repair with EST-0104 (inconsistent parasitics state) unless a repair ran
# first, so each step that edits by script repairs before it edits.
read_mode_constraints
progress "parasitics and $sdc"
report_eco before
report_check_types -max_slew -max_capacitance -violators

# Hang each register on the nearest clone of its clock gate
# The tree stage clones an enable gate where its registers are spread and
# gives each clone the registers nearest to it, but the later sizing and
# repair moved some of them: in release 1.0 one ICGx5 clone in channel 6
# drove 4 registers across 145 um (x 33.8 to 178.9 um), and those 4 clock
# pins read 77.0 ps at TT against the kit's 60 ps. The clones of one gate
# share its enable, test enable and clock, so a register may take its clock
# from any of them. A register moves to another clone that stands at least
# 20 um nearer, once it is over 30 um from its own; a clone left without a
# register is removed. A clone that takes registers is made stronger, one
# size at a time up to ICGx5, while its registers see over 45 ps at SS, the
# limit that the tree stage sizes to.
proc rehome_clock_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    dict lappend groups [regsub {_clone_[0-9]+$} [$inst getName] {}] $inst
  }
  set moved 0
  set receivers [dict create]
  dict for {base gates} $groups {
    if {[llength $gates] < 2} continue
    foreach gate $gates {
      set net [[$gate findITerm GCLK] getNet]
      if {$net eq "NULL"} continue
      lassign [$gate getLocation] gate_x gate_y
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        set own [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set best $own
        set best_gate $gate
        foreach other $gates {
          if {$other eq $gate || [[$other findITerm GCLK] getNet] eq "NULL"} continue
          lassign [$other getLocation] other_x other_y
          set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
          if {$distance < $best} {
            set best $distance
            set best_gate $other
          }
        }
        if {$own > 30.0 && $best < $own - 20.0} {
          puts [format "eco: %s from %s (%.1f um) to %s (%.1f um)" \
            [[$load getInst] getName] [$gate getName] $own [$best_gate getName] $best]
          $load disconnect
          $load connect [[$best_gate findITerm GCLK] getNet]
          dict set receivers [$best_gate getName] $best_gate
          incr moved
        }
      }
    }
  }

  # Remove the clones left without a register
  set removed 0
  dict for {base gates} $groups {
    foreach gate $gates {
      set net [[$gate findITerm GCLK] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1} continue
      puts "eco: [$gate getName] drives no register and is removed"
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
      incr removed
    }
  }

  # Size the clones that took registers
  set resized 0
  dict for {name gate} $receivers {
    if {[catch {$gate getName}]} continue
    set net [[$gate findITerm GCLK] getNet]
    est::estimate_parasitic_net [get_nets [$net getName]]
    while {[regexp {^ICGx([1-4])_(.*)$} [[$gate getMaster] getName] -> size suffix]} {
      set slew 0.0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$slew <= 45.0} break
      set master [[ord::get_db] findMaster ICGx[expr {$size + 1}]_$suffix]
      if {$master eq "NULL"} break
      $gate swapMaster $master
      est::estimate_parasitic_net [get_nets [$net getName]]
      incr resized
    }
  }
  puts "eco: $moved registers moved to a nearer gate clone, $removed clones removed, $resized sizes raised"
}

# Delay the forwarded clocks for their output hold in shift mode
# Shift mode times each forwarded clock port as data against the mean clock
# arrival of all registers, and the tree stage delays each port only to the
# mean of its own clock, which lies below it: in release 1.0 clk_h_out missed
# its output hold by 10.7 ps at FF and clk_q_out met it by 1.4 ps. Each port
# takes one delay buffer at a time ahead of the first buffer of its chain
# until its output hold at this step's fast corner has 10 ps to spare. In
# functional mode the ports are the clocks of the AXI and sample interfaces,
# whose output hold had 46.9 ps and more at FF and whose input setup had over
# 600 ps at SS in release 1.0, so a later clock there costs nothing that is
# short.
# Put a delay buffer ahead of an input pin, at a location
proc insert_delay_buffer {input name location} {
  set block [ord::get_db_block]
  set net [$input getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [clock_cell BUFx4]] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_clock]
  $new_net setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $input connect $new_net
  global_connect
  est::estimate_parasitic_net [get_nets [$net getName]]
  est::estimate_parasitic_net [get_nets [$new_net getName]]
}

set forwarded_ports [dict create clk_h_out u_clkgen/u_gate_h/u_icg clk_q_out u_clkgen/u_gate_q/u_icg]
proc port_hold_slack {port} {
  set slack ""
  foreach path_end [find_timing_paths -to [get_ports $port] -path_delay min -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
  }
  if {$slack eq ""} {
    error "forwarded: no hold path reaches $port"
  }
  return $slack
}
proc delay_forwarded_clock {port} {
  set block [ord::get_db_block]
  set slack [port_hold_slack $port]
  set before $slack
  set added 0
  while {$slack < 10.0} {
    if {$added == 8} {
      error "forwarded: $port still short by [expr {10.0 - $slack}] ps after $added delay buffers"
    }
    set index 0
    while {[$block findInst ${port}_eco_delay_$index] ne "NULL"} {
      incr index
    }
    set drive [$block findInst ${port}_drive_0]
    insert_delay_buffer [$drive findITerm A] ${port}_eco_delay_$index [$drive getLocation]
    incr added
    set slack [port_hold_slack $port]
  }
  puts [format "eco: %s output hold %.1f ps, %.1f ps after %d delay buffers" $port $before $slack $added]
}

# Align the root registers with the core tree on the extracted wires
# The phase counter, the settle count, the core gate enable and the core
# reset synchronizer run on the ungated root, behind a chain of delay buffers
# that the tree stage sizes to the core tree's mean on the placement
# estimate. That estimate reads the tree's wires slower than extraction
# does, while the chain is nearly all cell delay: in pass8 the chain landed
# 17.5 ps late on the estimate and its 12 registers about 37 ps after every
# other core register on the extracted wires (431.5 ps against 393.2 ps at
# SS), which made clk_core's skew 88.9 ps. The tree's wires do not shrink at
# FF while the chain does, so one chain length cannot sit on the mean at both
# corners. The root_fast step measures the two means and one buffer's delay
# at FF, and the root step takes buffers off the end of the chain, or adds
# them, to the length whose larger offset from the mean of the other core
# registers, at SS or at FF, is smallest. The hold step reports the means at
# FF again. The root step runs no repair: a repair_design after a buffer was
# deleted by script in the same session crashed in pass9 (a stale pin in
# repairDriver).
proc root_register_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach iterm [[[[$block findInst root_registers] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc mean_clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "root: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Give the core and root means and the delay of the chain's last buffer
proc root_alignment {} {
  set root_pins [root_register_pins]
  set root_names [lmap pin $root_pins {get_full_name $pin}]
  set core_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] in $root_names} continue
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "clk_core"} {
        lappend core_pins $pin
        break
      }
    }
  }
  sta::find_timing
  set driver [[[[ord::get_db_block] findInst root_registers] findITerm A] getNet]
  set driver [$driver getFirstOutput]
  set step 0.0
  if {$driver ne "NULL" && [string match root_delay_* [[$driver getInst] getName]]} {
    set name [[$driver getInst] getName]
    set step [expr {[mean_clock_arrival [get_pins $name/Y]] - [mean_clock_arrival [get_pins $name/A]]}]
  }
  return [list [mean_clock_arrival $core_pins] [mean_clock_arrival $root_pins] $step [llength $core_pins] [llength $root_pins]]
}
proc report_root_alignment {label} {
  lassign [root_alignment] core_mean root_mean step core_count root_count
  puts [format "eco: root %s, %d root registers at a mean of %.1f ps, %d other core registers at %.1f ps, offset %+.1f ps, one chain buffer %.1f ps (%s corner)" \
    $label $root_count $root_mean $core_count $core_mean [expr {$root_mean - $core_mean}] $step $::flow_corners]
}
set root_chain_change 0
proc align_root_registers {} {
  global design_dir root_chain_change
  set block [ord::get_db_block]
  set root_input [[$block findInst root_registers] findITerm A]
  lassign [root_alignment] core_mean root_mean step
  if {$step <= 0.0} {
    error "root: no delay buffer drives root_registers, or its delay reads $step ps"
  }
  set file $design_dir/reports/root_fast.txt
  if {![file readable $file]} {
    error "root: $file from the root_fast step is missing"
  }
  set channel [open $file]
  lassign [read $channel] fast_core fast_root fast_step
  close $channel

  # Count the chain and pick the length
  # The FF figures belong to the chain as it was before the first round.
  set fast_root [expr {$fast_root + $root_chain_change * $fast_step}]
  set chain 0
  set net [$root_input getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match root_delay* [[$driver getInst] getName]]} {
    incr chain
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  for {set change [expr {-$chain}]} {$change <= 8} {incr change} {
    set slow_offset [expr {$root_mean - $core_mean + $change * $step}]
    set fast_offset [expr {$fast_root - $fast_core + $change * $fast_step}]
    set worst [expr {max(abs($slow_offset), abs($fast_offset))}]
    if {$best eq "" || $worst < [lindex $best 1]} {
      set best [list $change $worst $slow_offset $fast_offset]
    }
  }
  lassign $best change worst slow_offset fast_offset
  set before $root_mean

  # Take buffers off the end of the chain
  for {set removed 0} {$removed < -$change} {incr removed} {
    set driver [[$root_input getNet] getFirstOutput]
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    set output_net [$driver getNet]
    $root_input disconnect
    $root_input connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    est::estimate_parasitic_net [get_nets [$input_net getName]]
  }

  # Add buffers at the end of the chain
  for {set added 0} {$added < $change} {incr added} {
    set index 0
    while {[$block findInst root_delay_eco_$index] ne "NULL"} {
      incr index
    }
    insert_delay_buffer $root_input root_delay_eco_$index [[$block findInst root_registers] getLocation]
  }
  incr root_chain_change $change
  lassign [root_alignment] core_mean root_mean
  puts [format "eco: root registers from %.1f ps to %.1f ps at SS against %.1f ps (offset %+.1f, expected %+.1f), expected offset at FF %+.1f ps, chain of %d changed by %+d buffers" \
    $before $root_mean $core_mean [expr {$root_mean - $core_mean}] $slow_offset $fast_offset $chain $change]
}

if {$step in {root hold}} {
  report_root_alignment before
}

# Measure the root registers at FF for the design step
if {$step eq "root_fast"} {
  lassign [root_alignment] core_mean root_mean step_delay
  if {$step_delay <= 0.0} {
    error "root: no delay buffer drives root_registers, or its delay reads $step_delay ps"
  }
  report_root_alignment measured
  set channel [open $reports/root_fast.txt w]
  puts $channel [list $core_mean $root_mean $step_delay]
  close $channel
  progress "root registers measured at FF"
  exit
}

# Repair in two rounds
# Legalizing the new cells and routing their nets again can undo part of a
# repair (17 ps of setup on the reset fan-out of the global-routed database),
# so the second round repairs what the first left.
for {set round 1} {$round <= 2} {incr round} {

  # Record the placement and the connections
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getId]
    }
    dict set connections [$net getName] [lsort -integer $pins]
  }
  progress "round $round, placement and connections recorded"

  # Repair
  # The global router follows every change from here on and routes the
  # changed nets again at the end.
  global_route -start_incremental
  switch $step {
    electrical {
      repair_design -slew_margin 30 -cap_margin 20
      progress "round $round, repair_design"
      rehome_clock_sinks
      progress "round $round, clock sinks on their nearest gate clone"
    }
    root {
      align_root_registers
      progress "round $round, root registers aligned"
    }
    design {
      repair_design -slew_margin 20 -cap_margin 20
      progress "round $round, repair_design"
      repair_timing -setup -setup_margin 0 -skip_buffer_removal
      progress "round $round, repair_timing -setup"
    }
    forwarded {
      repair_design -slew_margin 20 -cap_margin 20
      progress "round $round, repair_design"
      foreach port [dict keys $forwarded_ports] {
        delay_forwarded_clock $port
      }
      progress "round $round, forwarded clocks"
    }
    hold - shift {
      repair_design -slew_margin 20 -cap_margin 20
      progress "round $round, repair_design"
      repair_timing -hold -hold_margin 5
      progress "round $round, repair_timing -hold"
    }
    shift_slow {
      repair_design -slew_margin 20 -cap_margin 20
      progress "round $round, repair_design"
      repair_timing -hold -hold_margin 10
      progress "round $round, repair_timing -hold"
    }
    setup {
      repair_timing -setup -setup_margin 0 -skip_buffer_removal
      progress "round $round, repair_timing -setup"
      repair_design -slew_margin 20 -cap_margin 20
      progress "round $round, repair_design"
    }
  }
  global_connect

  # Legalize the new and resized cells alone
  # Every other cell is locked while the legalizer runs, so that the routed
  # wires around it stay valid.
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      incr added
      continue
    }
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  progress "round $round, $added cells added and $resized resized, legalized with [llength $locked] cells locked"

  # Take the wires off every net whose pins changed or moved
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getId]
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort -integer $pins]} {
      dict set changed_nets $name $net
    }
  }
  set unwired 0
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  progress "round $round, [dict size $changed_nets] nets changed, wires taken off $unwired of them"

  global_route -end_incremental -congestion_report_file $reports/congestion_eco_${step}_$round.rpt
  check_guides
  progress "round $round, global_route -end_incremental"

  # Report the round
  # Outside a dry run the changed nets keep the estimate that the repair
  # made, until they are routed and extracted in the last step.
  if {$dry_run} {
    estimate_parasitics -global_routing
  }
  report_eco "round $round"
  if {[dict size $changed_nets] == 0} break
}
report_check_types -max_slew -max_capacitance -violators
if {$step in {root hold}} {
  report_root_alignment after
}

check_macros
check_supplies
write_db $design_dir/$output
progress "$output written"
