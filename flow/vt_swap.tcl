# Threshold swaps on the routed database

# The ECO stage routes every net again at its end, and in run pass5 that
# routing moved setup from +17.7 to -63.8 ps and left 58 slew pins at SS. A
# cell of another threshold flavour has the same footprint and pins, so the
# last repairs swap flavours only and keep every wire.
#
# The resizer takes the wires off every net of a cell that it swaps (26 nets
# in run pass5), so the swaps are chosen in one session and made by odb alone
# in a second one, which keeps the wires.
set flow_corners slow
set step $::env(VT_SWAP_STEP)
read_db $::env(DESIGN_DIR)/5_3_eco.odb
set block [ord::get_db_block]
set swap_list $::env(DESIGN_DIR)/reports/vt_swaps.txt

# Record the cells and the nets without wires
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}
set unwired_before [unwired_nets]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Make the chosen swaps
if {$step eq "apply"} {
  set file [open $swap_list]
  set count 0
  foreach {name master} [read $file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "vt_swap: no cell $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr count
  }
  close $file
  puts "vt_swap: $count swaps made from $swap_list"
}

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
# The SPEF goes first, so that the ports' reference register is chosen on
# the extracted wires, as in sign-off.
read_spef $design_dir/5_3_eco_route.spef
read_constraints constraints/crepe_hse_func.sdc

proc report_swap {label} {
  puts [format "vt_swap: %-6s setup WNS %8.2f ps, %4d endpoints | max slew %d pins, max capacitance %d pins" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_swap [expr {$step eq "apply" ? "swapped" : "before"}]
if {$step eq "apply"} {
  report_check_types -max_slew -max_capacitance -violators
}

if {$step eq "find"} {

  # Swap cells on the failing paths
  # The resizer's callbacks stop the session (signal 11 in GRT addDirtyNet)
  # unless the global router follows the changes.
  # The last gasp of repair_timing sizes cells up even in the vt_swap
  # sequence, which changes footprints (pass9: INVx4 to INVx6), so it is
  # skipped.
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp
  report_swap setup

  # Swap the drivers of nets over the slew limit
  # A super-low threshold driver has the same footprint and a sharper edge.
  proc slvt_master {master} {
    if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} name]} {
      return NULL
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        return NULL
      }
    }
    return [[ord::get_db] findMaster $name]
  }

  for {set round 1} {$round <= 3} {incr round} {
    tee -quiet -variable report {report_check_types -max_slew -violators}
    set drivers [dict create]
    set pins [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report]
    if {[llength $pins] / 2 != [regexp -all -line {\(VIOLATED\)$} $report]} {
      error "vt_swap: a slew line of the report was not read\n$report"
    }
    foreach {- pin} $pins {
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
      if {$inst eq "NULL"} {
        error "vt_swap: no instance for slew pin $pin"
      }
      set net [[$inst findITerm [file tail $pin]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    set swapped 0
    dict for {name inst} $drivers {
      set master [slvt_master [$inst getMaster]]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
    puts "vt_swap: round $round, [dict size $drivers] drivers of slew pins, $swapped swapped"
    if {$swapped == 0} break
  }
  report_swap slew

  # Write the swaps for the second session
  set file [open $swap_list w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      puts $file [list $name [[$inst getMaster] getName]]
    }
  }
  close $file
  puts "vt_swap: swaps written to $swap_list"
  exit
}

# Check that no cell moved or changed its footprint
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "vt_swap: new cell $name"
  }
  lassign [dict get $before $name] master location
  set now [$inst getMaster]
  if {[$now getName] eq $master} continue
  set old [[ord::get_db] findMaster $master]
  if {[$now getWidth] != [$old getWidth] || [$inst getLocation] ne $location} {
    error "vt_swap: $name changed footprint or place ($master to [$now getName])"
  }
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "vt_swap: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}

# Check that every routed net kept its wires
set unwired_after [unwired_nets]
if {$unwired_after ne $unwired_before} {
  error "vt_swap: nets without wires went from [llength $unwired_before] to [llength $unwired_after]"
}
puts "vt_swap: $swaps cells swapped, none moved, every net keeps its wires"

check_macros
check_supplies
write_db $design_dir/5_4_vt_swap.odb
