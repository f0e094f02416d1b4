# Port buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Leave the clock ports to the clock stages
# The clock tree stage drives clk_in and scan_clk by its own buffers and
# clk_h_out and clk_q_out by its chains, so every clock source in the SDC
# is skipped here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Sort a signal port by what its net holds
# A port counts as buffered when its net holds nothing but the port and one
# buffer pin that faces it. Unread inputs and tied outputs never switch.
proc port_state {bterm clock_ports} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return unread
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return supply
  }
  if {[$bterm getName] in $clock_ports} {
    return clock
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    return unread
  }
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return constant
    }
  }
  if {[llength [$net getBTerms]] > 1} {
    return shared
  }
  if {[llength $iterms] != 1} {
    return open
  }
  set iterm [lindex $iterms 0]
  set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
  set master [[$iterm getInst] getMaster]
  if {$facing && [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} {
    return buffered
  }
  return open
}

# Rank the buffers from the smallest
set buffers {}
foreach cell [get_lib_cells BUFx*_ASAP7_75t_L] {
  if {[get_property $cell dont_use]} continue
  set name [get_name $cell]
  lappend buffers [list $name [get_property [get_lib_pins $name/Y] drive_resistance] [get_property $cell area]]
}
set buffers [lsort -real -index 2 $buffers]

# Map the rows and the spans that fixed cells take in them
# Taps, the clock generator and earlier port buffers are fixed, so a new
# buffer is put on a free site and stays legal.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
set taken [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
  dict set taken $row {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_at $y]} continue
    foreach row [dict get $rows_at $y] {
      set row_box [$row getBBox]
      if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Buffer every port that reaches logic
# The port keeps its own net, and the logic moves to a new net behind the
# buffer. Size follows the load that the buffer drives: the logic pins and
# the wire to them for an input, the SDC's port load for an output.
set wire_capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
set max_rc 30.0
set counts [dict create]
set held {}
set sizes [dict create]
set longest 0.0
foreach bterm [$block getBTerms] {
  set state [port_state $bterm $clock_ports]
  if {$state ne "open"} {
    dict lappend counts $state [$bterm getName]
    continue
  }
  set port [$bterm getName]
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Add up the load in fF
  if {$input} {
    set load 0.0
    set x_low $pin_x
    set x_high $pin_x
    set y_low $pin_y
    set y_high $pin_y
    foreach iterm [$net getITerms] {
      set pin_name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      if {![info exists pin_capacitance($pin_name)]} {
        set pin_capacitance($pin_name) [get_property [lindex [get_lib_pins $pin_name] 0] capacitance]
      }
      set load [expr {$load + $pin_capacitance($pin_name)}]
      set box [[$iterm getInst] getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set y_high [expr {max($y_high, [$box yMax])}]
    }
    set wire [expr {double($x_high - $x_low + $y_high - $y_low) / $dbu}]
    set load [expr {$load + $wire * $wire_capacitance}]
  } else {
    set load [expr {[sta::port_ext_pin_cap [lindex [get_ports $port] 0] max] * 1e15}]
  }

  # Take the smallest buffer that drives the load within 30 ps
  # Drive resistance times load of 30 ps keeps the port stage short and its
  # edge far inside the slew limit. A load beyond the largest buffer, such
  # as scan_en, gets the largest, and repair_design builds its tree behind.
  set buffer [lindex $buffers end 0]
  foreach candidate $buffers {
    lassign $candidate name resistance
    if {$resistance * $load <= $max_rc} {
      set buffer $name
      break
    }
  }
  dict incr sizes $buffer

  # Find the free site nearest the pin
  set master [$db findMaster $buffer]
  set width [$master getWidth]
  set best_cost Inf
  set levels {}
  dict for {y -} $rows_at {
    lappend levels [list [expr {abs($y + $row_height / 2 - $pin_y)}] $y]
  }
  foreach level [lsort -integer -index 0 $levels] {
    lassign $level distance_y y
    if {$distance_y >= $best_cost} break
    foreach row [dict get $rows_at $y] {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [$row_box xMin]
      set gaps {}
      foreach span [lsort -integer -index 0 [dict get $taken $row]] {
        lappend gaps [list $start [lindex $span 0]]
        set start [expr {max($start, [lindex $span 1])}]
      }
      lappend gaps [list $start [$row_box xMax]]
      foreach gap $gaps {
        lassign $gap gap_low gap_high
        set low [expr {[$row_box xMin] + ($gap_low - [$row_box xMin] + $site - 1) / $site * $site}]
        set high [expr {[$row_box xMin] + ($gap_high - $width - [$row_box xMin]) / $site * $site}]
        if {$low > $high} continue
        set x [expr {[$row_box xMin] + round(double($pin_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {abs($x + $width / 2 - $pin_x) + $distance_y}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $x $y]
        }
      }
    }
  }
  if {$best_cost == Inf} {
    error "port_buffers: no free site for $port"
  }
  lassign $best row x y
  dict lappend taken $row [list $x [expr {$x + $width}]]
  set longest [expr {max($longest, $best_cost / $dbu)}]

  # Insert the buffer
  set base [string map {[ _ ] ""} $port]
  set inner [odb::dbNet_create $block ${base}_internal]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [odb::dbInst_create $block $master ${base}_port_buffer]
  [$inst findITerm A] connect [expr {$input ? $net : $inner}]
  [$inst findITerm Y] connect [expr {$input ? $inner : $net}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  $net setDoNotTouch 1
  if {$input} {
    lappend held $inst
  }
  dict lappend counts inserted $port
}

# Keep repair off the port side
# The resizer leaves a do-not-touch net as it is, so each buffer stays the
# port's only pin. An input buffer is also held at its size to keep its
# fixed site legal. An output buffer cannot be held, because the resizer
# stops (RSZ-3006) when it must buffer a net that a do-not-touch cell loads.
# global_connect skips do-not-touch cells, so their supplies come first.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Report the ports by kind
set labels [dict create inserted "buffers inserted" buffered "ports already buffered" \
  clock "clock ports left to the clock stages" constant "tied outputs left alone" unread "unread ports left alone"]
dict for {state label} $labels {
  set ports [expr {[dict exists $counts $state] ? [dict get $counts $state] : {}}]
  set names [expr {$state in {inserted buffered} || ![llength $ports] ? "" : ": [join $ports {, }]"}]
  puts "port_buffers: [llength $ports] $label$names"
}
if {[dict size $sizes]} {
  set size_list {}
  dict for {name count} $sizes {
    lappend size_list "$count $name"
  }
  puts "port_buffers: sizes [join $size_list {, }]"
  puts [format "port_buffers: farthest buffer %.2f um from its pin" $longest]
}

# Stop on a port left without its own buffer
# A port that shares its net with another port is never buffered above,
# since one net cannot give each of them a buffer of its own.
set faults {}
foreach bterm [$block getBTerms] {
  if {[port_state $bterm $clock_ports] in {open shared}} {
    lappend faults [$bterm getName]
  }
}
if {[llength $faults]} {
  error "port_buffers: [llength $faults] ports still reach logic: [lrange $faults 0 9]"
}
puts "port_buffers: every switching signal port has its own buffer"
