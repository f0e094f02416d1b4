# Floorplan

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_verilog $design_dir/1_synth.v
link_design crepe_hse
set_dont_use $::env(DONT_USE_CELLS)
source $platform/setRC.tcl
read_constraints constraints/crepe_hse_flow.sdc

# Remove the synthesis buffers
# Synthesis drives a wide select through a daisy chain of buffers, fourteen
# deep in each channel, which placement cannot repair. The resizer builds
# proper trees after placement instead.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the areas
# Each flop counts at its scan twin's area, because the swap comes before placement.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Draw the frozen outline
# The die and core were frozen with the RTL, so a later netlist is held to
# them and the starting utilization follows from the netlist.
set die_width 267.516
set die_height 191.700
set core_box {1.080 1.080 266.436 190.620}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_distance 25.0
set row_height 0.27
set site_width 0.054
set rows [expr {round($core_height / $row_height)}]
set tap_total [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
set utilization [expr {($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $tap_total $core_width $core_height]
puts [format "floorplan: starting utilization %.1f%%" [expr {100.0 * $utilization}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M5-M7

# Find the SRAMs by master and unit
set snapshot_rams {}
set orbit_rams {}
set fix_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    lappend fix_rams [$inst getName]
  } elseif {$master eq "fakeram_256x64" && [string match u_snapshot/* [$inst getName]]} {
    lappend snapshot_rams [$inst getName]
  } elseif {$master eq "fakeram_256x64"} {
    lappend orbit_rams [$inst getName]
  }
}
set snapshot_rams [lsort $snapshot_rams]
set orbit_rams [lsort $orbit_rams]
puts "floorplan: snapshot $snapshot_rams, orbit $orbit_rams, fix $fix_rams"

set ram_master [$db findMaster fakeram_256x64]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

# Leave a pin channel between facing SRAMs
# Every SRAM pin lies on one side edge, and each input may need about five
# hold buffers, so a facing pair shares a channel of 10.8 um (200 sites).
set channel 10.8

# Place the snapshot bank north centre as two facing pairs
# MY turns the pins east and R0 keeps them west, so each pair faces its own
# channel and the pairs meet back to back.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set bank_width [expr {4 * $ram_width + 2 * $channel}]
set bank_left [expr {round(($core_left + $core_right - $bank_width) / 2 / $site_width) * $site_width}]
set offsets [list 0 [expr {$ram_width + $channel}] [expr {2 * $ram_width + $channel}] [expr {3 * $ram_width + 2 * $channel}]]
# place_macro moves each SRAM up onto the pin tracks, so the bank starts one
# M4 pitch lower to stay inside the core.
foreach name $snapshot_rams offset $offsets orientation {MY R0 MY R0} {
  place_macro -macro_name $name -orientation $orientation \
    -location [list [expr {$bank_left + $offset}] [expr {$core_top - $ram_height - 0.048}]]
}

# Place the orbit bank south-west as two facing pairs, the fix SRAM behind it
# The fix SRAM faces east, toward the predictor.
lappend offsets [expr {4 * $ram_width + 2 * $channel}]
foreach name [concat $orbit_rams $fix_rams] offset $offsets orientation {MY R0 MY R0 MY} {
  place_macro -macro_name $name -orientation $orientation \
    -location [list [expr {$core_left + $offset}] $core_bottom]
}

# Fix the SRAMs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# Place the pins by edge
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers M4 -ver_layers M5

check_macros
write_db $design_dir/2_1_floorplan.odb
