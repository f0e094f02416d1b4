# Floorplan and scan check

set design_dir [expr {[info exists ::env(DESIGN_DIR)] ? $::env(DESIGN_DIR) : "build/crepe_hse"}]
set start_file [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$design_dir/2_4_scan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$design_dir/3_place.odb"}]

set failures 0

# Print one result and count the failures
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Area of the instances that sit in rows or on the core
proc placed_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Starting utilization
# The floorplan database holds the scan netlist before placement, so cells,
# taps and macros there give the utilization that the core was sized for.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_block [[$start_db getChip] getBlock]
set core [$start_block getCoreArea]
set start_utilization [expr {[placed_area $start_block] / (double([$core dx]) * [$core dy])}]
check utilization [expr {abs($start_utilization - 0.56) <= 0.01}] \
  [format "%.1f%% at the floorplan, target 56%% within one point" [expr {100 * $start_utilization}]]

# Read the placed design
set db [odb::dbDatabase_create]
odb::read_db $db $placed_file
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $placed_file"

# Outline
set aspect [expr {double([$core dx]) / [$core dy]}]
check outline [expr {abs($aspect - 1.4) <= 0.01}] \
  [format "core %.2f x %.2f um, aspect %.3f, target 1.4" [microns [$core dx]] [microns [$core dy]] $aspect]
set placed_utilization [expr {[placed_area $block] / (double([$core dx]) * [$core dy])}]
puts [format "note  utilization after placement %.1f%%" [expr {100 * $placed_utilization}]]

# Collect the SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 9}] "[llength $macros] SRAMs, plan 9"

# Orientation, outline and core edges
# The SRAM pins lie on the left edge in M4, so only R0 and MY keep them usable.
set tolerance [expr {round(0.06 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  check orientation:$name [expr {$orientation in {R0 MY}}] $orientation
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set edges {}
  if {abs([$box xMin] - [$core xMin]) <= $tolerance} { lappend edges west }
  if {abs([$box xMax] - [$core xMax]) <= $tolerance} { lappend edges east }
  if {abs([$box yMin] - [$core yMin]) <= $tolerance} { lappend edges south }
  if {abs([$box yMax] - [$core yMax]) <= $tolerance} { lappend edges north }
  set wanted [expr {[string match u_snapshot/* $name] ? "north" : "south"}]
  check placement:$name [expr {$inside && $wanted in $edges && [$inst isFixed]}] \
    [format "at %.3f %.3f, flush %s, %s" [microns [$box xMin]] [microns [$box yMin]] \
      [expr {[llength $edges] ? [join $edges ,] : "with no core edge"}] [$inst getPlacementStatus]]
}

# Facing pairs
# A pin side faces another SRAM's pin side across a channel of at least 5 um.
# The fix SRAM is the one SRAM without a partner.
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} continue
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    if {$other eq $inst || [$other getOrient] eq [$inst getOrient]} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {[$inst getOrient] eq "R0"} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    }
    if {$gap >= 5.0 * $dbu && $gap <= 20.0 * $dbu} {
      set partner "[$other getName] across [format %.2f [microns $gap]] um"
    }
  }
  check pair:[$inst getName] [expr {$partner ne ""}] [expr {$partner ne "" ? $partner : "no facing SRAM"}]
}

# Overlaps between SRAMs
set overlaps 0
foreach inst $macros {
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] >= 0} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlaps
    }
  }
}
check macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Keep-outs
# No standard cell, tap or buffer may sit within 1.08 um of an SRAM.
set halo [expr {round(1.08 * $dbu) - 1}]
set intruders {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
check placed [expr {$unplaced == 0}] "$unplaced instances not placed"
check keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside an SRAM keep-out [lrange $intruders 0 4]"

# Pin sides and layers
set misplaced {}
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        lappend supply_pins $layer
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins $name
      }
      if {[string match smp_* $name] || $name eq "clk_q_out"} {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
      } else {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
      }
      if {!$on_edge} {
        lappend misplaced $name
      }
    }
  }
  if {!$supply && [llength [$bterm getBPins]] == 0} {
    lappend misplaced $name
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] signal pins off their edge [lrange $misplaced 0 4]"
check pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M7"
set supply_layers [lsort -unique $supply_pins]
check supply_pins [expr {$supply_layers eq "M9"}] "supply pins on [join $supply_layers ,]"

# Routing layers
set max_layer [$block getMaxRoutingLayer]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
check routing_layers [expr {$max_name eq "M7"}] "signals up to $max_name, M8 and M9 for the grid"

# Collect the nets and ports that a net reaches through buffers
proc buffered_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found $output
        }
      }
    }
  }
  return $found
}

proc buffered_ports {net} {
  set ports {}
  if {$net eq "NULL"} {
    return $ports
  }
  foreach each [buffered_nets $net] {
    foreach bterm [$each getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# Scan flops
# Only the reset synchronizers keep plain flops, because no ASAP7 scan flop
# has an asynchronous clear.
set scan_enable [buffered_nets [[$block findBTerm scan_en] getNet]]
set scan_flops {}
set plain_flops {}
set loose_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SE] getNet] ni $scan_enable} {
      incr loose_enable
    }
  } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
    lappend plain_flops [$inst getName]
  }
}
check scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 2]"
check scan_enable [expr {$loose_enable == 0}] "$loose_enable scan flops off scan_en"

# Follow a net to the scan inputs it feeds, through buffers, inverters and lockup latches
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list $inst {}]
    } elseif {[regexp {^(BUF|INV|HB|DLL)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          foreach load [scan_loads [$output getNet]] {
            lassign $load next latches
            if {[string match DLL* $master]} {
              lappend latches [$inst getName]
            }
            lappend found [list $next $latches]
          }
        }
      }
    }
  }
  return $found
}

# Name the divider gate that clocks a pin
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return port
    }
    set inst [$driver getInst]
    if {[regexp {u_clkgen/u_gate_(core|h|q)/} [$inst getName] -> domain]} {
      return $domain
    }
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return unknown
    }
  }
  return unknown
}

# Scan chains
# Eight chains from scan_in to scan_out, balanced within 10%, with a lockup
# latch wherever a chain changes clock domain.
set lengths {}
set open_ends {}
set synchronizer_ends {}
set missing_latches 0
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set length 0
  set input [$block findBTerm "scan_in\[$chain\]"]
  set loads [expr {$input eq "NULL" ? {} : [scan_loads [$input getNet]]}]
  set previous ""
  while {[llength $loads] == 1 && $length <= [llength $scan_flops]} {
    lassign [lindex $loads 0] flop latches
    set domain [clock_domain [$flop findITerm CLK]]
    if {$previous ne "" && $domain ne $previous && [llength $latches] == 0} {
      incr missing_latches
    }
    set previous $domain
    incr length
    set last $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  lappend lengths $length
  incr chained $length
  if {$length == 0} continue

  # Follow the last flop to its scan output
  if {"scan_out\[$chain\]" ni [buffered_ports [[$last findITerm QN] getNet]]} {
    lappend open_ends $chain
  }
  if {[regexp {/u_rst_[a-z]+/stage1} [$last getName]]} {
    lappend synchronizer_ends $chain
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check chains [expr {$shortest > 0 && $chained == [llength $scan_flops]}] \
  "$chained of [llength $scan_flops] scan flops in chains of [join $lengths {, }]"
check chain_balance [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] \
  "longest $longest, shortest $shortest"
check lockup_latches [expr {$missing_latches == 0}] "$missing_latches domain changes without a latch"
check chain_outputs [expr {[llength $open_ends] == 0}] "chains not ending on their scan_out: [llength $open_ends] $open_ends"
check chain_ends [expr {[llength $synchronizer_ends] == 0}] "chains ending on a synchronizer first stage: [llength $synchronizer_ends] $synchronizer_ends"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
