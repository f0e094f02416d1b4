# Functional ECO on the routed database

# Pick the step
# Each step is a session of its own with one corner and one mode loaded, as
# in the closure ECO of the frozen flow, because the constraints of a second
# mode read into a session add to the first. The logic step copies the
# changed cones into release 1.1's final database and repairs setup on them
# at SS, and the hold and shift steps repair their hold at FF in each mode.
# The touched nets are then routed by eco/route.py, and the check step
# checks and times the routed database.
set step $::env(ECO_STEP)
set steps {
  logic  {slow func start eco_1_logic.odb}
  hold   {fast func eco_1_logic.odb eco_2_hold.odb}
  shift  {fast shift eco_2_hold.odb eco_2_shift.odb}
  check  {slow func eco_3_route.odb reports/eco_check.txt}
}
if {![dict exists $steps $step]} {
  error "ECO_STEP is $step, not one of [dict keys $steps]"
}
lassign [dict get $steps $step] flow_corners mode input output

set step_start [clock seconds]
proc progress {message} {
  global step_start
  puts [format "eco: %s (%d s into the step)" $message [expr {[clock seconds] - $step_start}]]
}

if {$input eq "start"} {
  read_db $::env(ECO_START)
} else {
  read_db $::env(DESIGN_DIR)/$input
}
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $design_dir/reports
file mkdir $reports
set touched_file $design_dir/touched_nets.txt
set added_file $design_dir/added_cells.txt
progress "step $step, $input read at the $flow_corners corner"

# Read and write the lists that the steps share
proc read_list {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

proc write_list {path names} {
  set file [open $path w]
  puts $file [join [lsort -unique $names] "\n"]
  close $file
}

# Print the slack and the violation counts of the loaded corner
proc report_eco {label} {
  foreach {check delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set count [sta::endpoint_violation_count $delay]
    puts [format "eco: %s, %s WNS %.2f ps, TNS %.2f ps, %d endpoints" $label $check $worst $total $count]
  }
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "eco: $label, $slews pins over their slew limit, $loads over their capacitance limit"
}

# Report the worst paths through the ECO's cells
proc report_eco_paths {cells label} {
  set pins {}
  foreach name $cells {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no output pin found on the ECO's cells"
  }
  puts "eco: worst paths through the ECO's cells, $label"
  report_checks -path_delay max -through $pins -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -through $pins -format full_clock_expanded -fields {slew cap fanout} -digits 1
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $pins] 0]
    if {$path eq ""} {
      error "no $delay path through the ECO's cells"
    }
    puts [format "eco: %-8s worst %s slack through the ECO's cells %.2f ps" $label $delay [get_property $path slack]]
  }
}

# Find a cell by its netlist name
# The database keeps the brackets of a bus register's name escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Lock every cell but the ECO's around legalization
# Only the new cells then move, and every other cell keeps its place.
proc legalize_added {added} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getName] ni $added && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst placement} $status {
    if {[$inst getName] ni $added} {
      $inst setPlacementStatus $placement
    }
  }
  check_placement -verbose
}

# Legalize the cells that a repair added
# A repair leaves its new buffers unplaced at their estimated sites. They
# join the ECO's cells, and their nets join the touched nets without wires.
proc place_repairs {} {
  global added touched
  set block [ord::get_db_block]
  set repaired {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend repaired [$inst getName]
    }
  }
  if {[llength $repaired] == 0} {
    return 0
  }
  set added [concat $added $repaired]
  legalize_added $added
  foreach name $repaired {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  return [llength $repaired]
}

# Annotate the wires
# The nets that the ECO touched have no wires until the route step, so they
# keep a placement estimate and every other net takes its extraction.
proc annotate_wires {} {
  global design_dir step platform
  set spef $design_dir/eco_$step.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  estimate_parasitics -placement
  read_spef $spef
  est::set_parasitics_src placement
}

# Annotate the global routes of the touched nets
# Every other net keeps the extraction that annotate_wires wrote, because
# the global route estimate of the signed-off nets read 27.8 ps of hold
# misses at SS on 32 endpoints that the extraction does not show.
proc annotate_global_routes {} {
  global design_dir step
  estimate_parasitics -global_routing
  read_spef $design_dir/eco_$step.spef
}

# Read a mode's constraints
proc read_mode {mode} {
  if {$mode eq "func"} {
    read_constraints constraints/crepe_hse_func.sdc
  } else {
    read_sdc constraints/crepe_hse_shift.sdc
  }
}

# Let repair change only the ECO's cells and nets
proc limit_repair {added touched} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells $added]
  set own {}
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set driver_added 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] in $added} {
        set driver_added 1
      }
    }
    if {$driver_added} {
      lappend own $name
    }
  }
  unset_dont_touch [get_nets $own]
  puts "eco: repair limited to [llength $added] cells and [llength $own] nets"
}

if {$step eq "logic"} {
  # Route the whole design globally for the incremental route
  global_route -start_incremental
  progress "global route of the start database"
  remove_fillers

  # Read the cones
  set leaves [dict create]
  set cells {}
  set endpoints {}
  proc eco_leaf {name kind args} {
    global leaves
    dict set leaves $name [list $kind {*}$args]
  }
  proc eco_cell {name master pins} {
    global cells
    lappend cells [list $name $master $pins]
  }
  proc eco_endpoint {instance pin net} {
    global endpoints
    lappend endpoints [list $instance $pin $net]
  }
  set substitutes {}
  proc eco_substitute {instance pin net} {
    global substitutes
    lappend substitutes [list $instance $pin $net]
  }
  source $design_dir/cones.tcl
  progress "[llength $cells] cells for [llength $endpoints] endpoints and [llength $substitutes] moved loads read"

  # Find the nets of the leaves
  set nets [dict create]
  set touched {}
  dict for {name leaf} $leaves {
    lassign $leaf kind instance pin
    if {$kind eq "port"} {
      set bterm [$block findBTerm $instance]
      if {$bterm eq "NULL"} {
        error "leaf $name: port $instance not found"
      }
      set net [$bterm getNet]
    } elseif {$kind eq "pin"} {
      set inst [find_inst $instance]
      if {$inst eq "NULL"} {
        error "leaf $name: cell $instance not found"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        error "leaf $name: $instance has no output $pin"
      }
      set net [$iterm getNet]
    } else {
      error "leaf $name: a constant is not handled"
    }
    if {$net eq "NULL"} {
      error "leaf $name: no net on $instance $pin"
    }
    dict set nets $name $net
    lappend touched [$net getName]
    puts "eco: leaf $name is [$net getName]"
  }

  # Create the cells and their nets
  set added {}
  foreach cell $cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "$name: master $master_name not found"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "$name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $name
    foreach {pin net_name} $pins {
      if {![dict exists $nets $net_name]} {
        if {[$block findNet $net_name] ne "NULL"} {
          error "net $net_name exists already"
        }
        dict set nets $net_name [odb::dbNet_create $block $net_name]
        lappend touched $net_name
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name: $master_name has no pin $pin"
      }
      $iterm connect [dict get $nets $net_name]
    }
  }

  # Move each endpoint to its new cone, and each load of a substituted net
  # to the new net
  set orphans {}
  foreach move [concat $endpoints $substitutes] {
    lassign $move instance pin net_name
    set inst [find_inst $instance]
    if {$inst eq "NULL"} {
      error "$instance not found"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "$instance has no input $pin"
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
    lappend orphans $old
    lappend touched [$old getName]
    puts "eco: $instance/$pin moved from [$old getName] to $net_name"
  }

  # Remove the gates that drive nothing any more
  # The orphans are kept by name, because a net can be listed more than once
  # and a handle to a destroyed net is not safe to use.
  set removed {}
  set orphans [lmap net $orphans {$net getName}]
  while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL"} continue
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend orphans [$input getName]
        lappend touched [$input getName]
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts "eco: [llength $removed] cells removed: [join $removed {, }]"

  # Place each new cell at the mean of its drivers and loads
  # The other loads of a leaf net are left out, because they would pull the
  # cell toward the middle of that net. A few rounds spread a chain of new
  # cells between its leaves and its endpoint, and legalization then takes
  # them to free sites nearby.
  set anchor [lindex [concat $endpoints $substitutes] 0 0]
  foreach name $added {
    [$block findInst $name] setLocation {*}[[find_inst $anchor] getLocation]
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach name $added {
      set inst [$block findInst $name]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
          lassign [$other_inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      }
    }
  }
  foreach name $added {
    [$block findInst $name] setPlacementStatus PLACED
  }
  global_connect
  legalize_added $added
  progress "[llength $added] cells placed"

  # Take the wires off the touched nets
  set touched [lsort -unique [lmap name $touched {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Repair the new cones at SS
  annotate_wires
  read_mode $mode
  report_eco before
  limit_repair $added $touched
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -skip_pin_swap
  progress "repair at SS, [place_repairs] cells added by it"
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]

  # Route the touched nets globally and judge them
  global_route -end_incremental
  progress "incremental global route"
  annotate_global_routes
  report_eco "global route"
  report_eco_paths $added "global route, SS"
  write_list $touched_file $touched
  write_list $added_file $added
  write_list $reports/eco_removed_cells.txt $removed
  write_db $design_dir/$output
  progress "$output written"
  exit
}

set added [read_list $added_file]
set touched [read_list $touched_file]

if {$step in {hold shift}} {
  # Repair the hold of the new cones at FF
  global_route -start_incremental
  progress "global route of $input"
  annotate_wires
  read_mode $mode
  report_eco "$mode before"
  limit_repair $added $touched
  repair_timing -hold -hold_margin 10 -skip_pin_swap
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  progress "hold repair in $mode mode, [place_repairs] cells added"
  global_route -end_incremental
  annotate_global_routes
  report_eco "$mode global route"
  report_eco_paths $added "global route, FF, $mode mode"
  write_list $touched_file $touched
  write_list $added_file $added
  write_db $design_dir/$output
  progress "$output written"
  exit
}

if {$step eq "check"} {
  # Check the routed database and time it at SS
  check_antennas -report_file $reports/antenna_eco_functional.rpt
  check_macros
  check_supplies
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $design_dir/eco_route.spef
  read_spef $design_dir/eco_route.spef
  read_mode $mode
  tee -file $design_dir/$output {report_eco routed}
  report_eco_paths $added "routed, SS"
  progress "$output written"
}
