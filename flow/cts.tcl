# Clock trees

read_db $::env(DESIGN_DIR)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]
read_constraints constraints/crepe_hse_flow.sdc
source [file join [file dirname [info script]] clock_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, close to M1, while the trees are
# routed on M5 to M7 (19 ohm/um on M5, 12 on M6 and M7).
set_wire_rc -clock -layer M5

# Give a pin's instance centre in microns
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Split pins into clusters of at most a count and a span
# Each item is {iterm x y}. The cut runs across the longer side, at the count
# that gives both halves whole clusters of similar size. A group of four or
# fewer may reach twice the span, and is split beyond that: in the fourth tree
# design's first build, one clone of an enable gate kept 4 registers of
# channel 6 on 30.6 fF of wire, and they arrived 9 ps after every other
# core register on the global-route estimate.
proc partition {items max_count max_span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= $max_count && ($width + $height <= $max_span || $count <= 4 && $width + $height <= 2 * $max_span) || $count == 1} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set clusters [expr {max(2, int(ceil(double($count) / $max_count)))}]
  set cut [expr {int(round($count * double($clusters / 2) / $clusters))}]
  set cut [expr {max(1, min($count - 1, $cut))}]
  return [concat [partition [lrange $sorted 0 $cut-1] $max_count $max_span] \
    [partition [lrange $sorted $cut end] $max_count $max_span]]
}

# Make a placed cell in the database
# Cells that the tool names after nets carry brackets that a name search
# misreads, so the tree cells are made and connected here.
proc make_cell {master_name name location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Move pins onto a new net
proc move_loads {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Put a buffer between a net and all its loads
proc buffer_loads {net master_name name location} {
  set buffer [make_cell $master_name $name $location]
  set output [make_clock_net ${name}_clock]
  foreach iterm [clock_loads $net] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Take the clock mux and the divider gates to the clock threshold
# The floorplan stage sized and placed them in their LVT versions, whose
# footprints the SLVT cells share.
foreach name {u_clkgen/u_clock_mux u_clkgen/u_gate_core/u_icg u_clkgen/u_gate_h/u_icg u_clkgen/u_gate_q/u_icg} {
  set inst [$block findInst $name]
  $inst swapMaster [$db findMaster [clock_cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]]]
}

# Buffer the clock ports
# The trunks from the west edge to the mux at the centre are driven from
# the pins rather than by the outside driver.
set mux_box [[$block findInst u_clkgen/u_clock_mux] getBBox]
set mux_point [list [expr {double([$mux_box xMin]) / $dbu}] [expr {double([$mux_box yMin]) / $dbu}]]
foreach port {clk_in scan_clk} {
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set pin_point [list [expr {double([$pin_box xMax]) / $dbu + 1.0}] [expr {double([$pin_box yMin]) / $dbu}]]
  buffer_loads [[$block findBTerm $port] getNet] [clock_cell BUFx16f] ${port}_buffer $pin_point
}

# Take the forwarded clock ports off the gates
# The balance stage drives them from their trees.
set forwarded [dict create clk_h_out u_clkgen/u_gate_h/u_icg clk_q_out u_clkgen/u_gate_q/u_icg]
dict for {port gate} $forwarded {
  [$block findBTerm $port] disconnect
}
delete_generated_clock [get_clocks [dict keys $forwarded]]

# Tree levels
# Every clock gets the same levels, so the divided trees track the core tree
# at both corners. Below the gate at the centre come one driver, two
# H-levels over the core, a region level and the leaf level, where each
# leaf driver (an enable gate or a buffer) drives one cluster of registers.
set tree_cells [dict create top [clock_cell BUFx24] h1 [clock_cell BUFx24] h2 [clock_cell BUFx24] \
  region [clock_cell BUFx16f] leaf [clock_cell BUFx8] gate [clock_cell ICGx3] small_gate [clock_cell ICGx2] \
  macro_gate [clock_cell ICGx4]]
set leaf_count 16
set leaf_span 30.0
set region_count 12
set region_span 40.0
set small_cluster 8

# Sort the loads of each gate output
set roots [dict create clk_core u_clkgen/u_gate_core/u_icg clk_h u_clkgen/u_gate_h/u_icg clk_q u_clkgen/u_gate_q/u_icg]
set root_nets [dict create]
dict for {clock gate} $roots {
  dict set root_nets $clock [[[$block findInst $gate] findITerm GCLK] getNet]
}

# Clone the enable gates per cluster
# An enable gate's registers can spread over half a channel, so each
# cluster gets its own copy of the gate at its centroid, with the same
# enable and test enable, and the gate becomes the leaf driver.
set leaves [dict create clk_core {} clk_h {} clk_q {}]
set clones 0
set gate_count 0
dict for {clock root_net} $root_nets {
  set direct {}
  foreach iterm [clock_loads $root_net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
      lappend direct [list $iterm {*}[pin_point $iterm]]
      continue
    }
    incr gate_count
    set gate_net [[$inst findITerm GCLK] getNet]
    set items {}
    set macro 0
    foreach load [clock_loads $gate_net] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set macro 1
      } elseif {[string match ICG* [[[$load getInst] getMaster] getName]]} {
        error "clock gate [$inst getName] drives another gate, [[$load getInst] getName]"
      }
      lappend items [list $load {*}[pin_point $load]]
    }

    # Keep a macro's gate as its only leaf driver
    if {$macro} {
      $inst swapMaster [$db findMaster [dict get $tree_cells macro_gate]]
      dict lappend leaves $clock [list [$inst findITerm CLK] {*}[pin_point [$inst findITerm CLK]]]
      continue
    }
    set clusters [partition $items $leaf_count $leaf_span]
    set enable [[$inst findITerm ENA] getNet]
    set test_enable [[$inst findITerm SE] getNet]
    set index 0
    foreach cluster $clusters {
      set size [expr {[llength $cluster] <= $small_cluster ? "small_gate" : "gate"}]
      set master [dict get $tree_cells $size]
      set location [centroid $cluster]
      if {$index == 0} {
        set gate $inst
        $gate swapMaster [$db findMaster $master]
        $gate setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
      } else {
        set gate [make_cell $master [$inst getName]_clone_$index $location]
        [$gate findITerm ENA] connect $enable
        [$gate findITerm SE] connect $test_enable
        [$gate findITerm CLK] connect $root_net
        set net [make_clock_net [$inst getName]_clone_${index}_clock]
        [$gate findITerm GCLK] connect $net
        move_loads $cluster $net
        incr clones
      }
      dict lappend leaves $clock [list [$gate findITerm CLK] {*}$location]
      incr index
    }
  }

  # Drive the registers on the gate output from leaf buffers
  foreach cluster [partition $direct $leaf_count $leaf_span] {
    set index [llength [dict get $leaves $clock]]
    set location [centroid $cluster]
    set buffer [make_cell [dict get $tree_cells leaf] ${clock}_leaf_$index $location]
    set net [make_clock_net ${clock}_leaf_${index}_clock]
    [$buffer findITerm Y] connect $net
    move_loads $cluster $net
    [$buffer findITerm A] connect $root_net
    dict lappend leaves $clock [list [$buffer findITerm A] {*}$location]
  }
  puts [format "cts: %s %d leaf drivers, %d registers on leaf buffers" \
    $clock [llength [dict get $leaves $clock]] [llength $direct]]
}
puts "cts: $gate_count enable gates, $clones clones added"

# Build the upper trees
# The top driver sits at the gate. Each H-level splits its box into four
# quarters and places a buffer at the centre of each quarter that has
# leaves, so every path crosses the same wire lengths to the region level.
# The region level splits a quarter's leaves into groups and places a
# buffer at each group's centroid.
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

proc quarter {box column row} {
  lassign $box x0 y0 x1 y1
  set width [expr {($x1 - $x0) / 2}]
  set height [expr {($y1 - $y0) / 2}]
  return [list [expr {$x0 + $column * $width}] [expr {$y0 + $row * $height}] \
    [expr {$x0 + ($column + 1) * $width}] [expr {$y0 + ($row + 1) * $height}]]
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Drive a set of leaves from a net, one tree level at a time
proc build_level {clock level driver_net box leaves} {
  global tree_cells region_count region_span
  if {$level eq "region"} {
    foreach group [partition $leaves $region_count $region_span] {
      set name ${clock}_region_[incr ::tree_index]
      set buffer [make_cell [dict get $tree_cells region] $name [centroid $group]]
      [$buffer findITerm A] connect $driver_net
      set net [make_clock_net ${name}_clock]
      [$buffer findITerm Y] connect $net
      move_loads $group $net
    }
    return
  }
  set next [dict get {h1 h2 h2 region} $level]
  lassign [box_centre $box] middle_x middle_y
  set quarters [dict create 0,0 {} 0,1 {} 1,0 {} 1,1 {}]
  foreach leaf $leaves {
    dict lappend quarters [expr {[lindex $leaf 1] >= $middle_x}],[expr {[lindex $leaf 2] >= $middle_y}] $leaf
  }
  foreach column {0 1} {
    foreach row {0 1} {
      set part [quarter $box $column $row]
      set inner [dict get $quarters $column,$row]
      if {![llength $inner]} continue
      set name ${clock}_${level}_[incr ::tree_index]
      set buffer [make_cell [dict get $tree_cells $level] $name [box_centre $part]]
      [$buffer findITerm A] connect $driver_net
      set net [make_clock_net ${name}_clock]
      [$buffer findITerm Y] connect $net
      build_level $clock $next $net $part $inner
    }
  }
}

set tree_index 0
dict for {clock gate} $roots {
  set gate_inst [$block findInst $gate]
  set root_net [dict get $root_nets $clock]
  set gate_box [$gate_inst getBBox]
  set top [make_cell [dict get $tree_cells top] ${clock}_top \
    [list [expr {double([$gate_box xMin]) / $dbu}] [expr {double([$gate_box yMin]) / $dbu - 0.27}]]]
  set top_net [make_clock_net ${clock}_top_clock]
  [$top findITerm Y] connect $top_net
  foreach leaf [dict get $leaves $clock] {
    [lindex $leaf 0] disconnect
  }
  foreach iterm [clock_loads $root_net] {
    error "$clock root keeps a load, [[$iterm getInst] getName]"
  }
  [$top findITerm A] connect $root_net
  foreach leaf [dict get $leaves $clock] {
    [lindex $leaf 0] connect $top_net
  }
  build_level $clock h1 $top_net $core_box [dict get $leaves $clock]
}

# Buffer the root registers
# The phase counter, the settle count, the core gate enable and the core
# reset synchronizer run on the ungated root, on one buffer beside the mux.
set mux_net [[[$block findInst u_clkgen/u_clock_mux] findITerm Y] getNet]
set root_registers {}
foreach iterm [clock_loads $mux_net] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend root_registers [list $iterm {*}[pin_point $iterm]]
  }
}
set buffer [make_cell [clock_cell BUFx8] root_registers [list [lindex $mux_point 0] [expr {[lindex $mux_point 1] + 0.27}]]]
set net [make_clock_net root_registers_clock]
[$buffer findITerm Y] connect $net
move_loads $root_registers $net
[$buffer findITerm A] connect $mux_net
puts "cts: [llength $root_registers] root registers on one buffer"

# Space the trunks and the upper levels
# Double spacing keeps coupling off the long nets. Their width stays at the
# minimum, because M5 to M7 allow only widths from their width tables
# (0.024 or 0.12 um) and only rectangles, and double-width wires left 18
# rect-only violations at their jogs in run pass4b.
create_ndr -name clock_spaced -spacing {M5:M7 0.048}
set spaced_nets {}
foreach name {clk_in_buffer} {
  lappend spaced_nets [[[$block findInst $name] findITerm Y] getNet]
}
foreach net [$block getNets] {
  if {[regexp {^clk_(core|h|q)_(top|h1_[0-9]+|h2_[0-9]+)_clock$} [$net getName]]} {
    lappend spaced_nets $net
  }
}
foreach net $spaced_nets {
  assign_ndr -ndr clock_spaced -net [$net getName]
}
puts "cts: [llength $spaced_nets] nets on double spacing"

# Repair the nets that the copies widened
# A copy of an enable gate shares the gate's enable and test-enable nets, so
# those nets now reach clusters across a channel. The flow SDC leaves the scan
# enable free, so this repair sees the test-enable nets, which both sign-off
# modes hold constant and every later repair skips (up to 996 ps of slew at
# SS on 120-pin test-enable nets in run pass4b).
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15

# Legalize the tree cells
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
write_db $design_dir/4_1_clock_tree.odb
