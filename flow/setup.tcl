# Stage setup

set platform $::env(PLATFORM_DIR)
set design_dir $::env(DESIGN_DIR)

# Read each corner in every flavour
# A stage sets flow_corners first to time the fast corner instead.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_libs [dict create slow SS fast FF]
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}

# Take the condition off the clock gates' clock arcs
# The kit's ICG cells pass the clock only under "(ENA) + (!ENA * SE)", and
# OpenSTA passes no rising edge through a gate whose SE is held at 1, so in
# shift mode every register behind a gate was untimed in the flow (run pass5:
# the ECO stage's shift step saw hold met, sign-off -60.2 ps at SS from
# scan_in[4]). The stage reads a run-time copy of each sequential library
# with that condition removed, as sign-off times the gates, written once
# into the build folder.
proc unconditional_gates {lib} {
  set folder $::env(BUILD_DIR)/liberty
  set copy $folder/[file tail [regsub {\.gz$} $lib {}]]
  if {![file exists $copy]} {
    file mkdir $folder
    set in [open [expr {[string match *.gz $lib] ? "|gzip -dc $lib" : $lib}]]
    set text [read $in]
    close $in
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if {$count == 0} {
      error "$lib: no clock gate condition found"
    }
    set temporary $copy.[pid]
    set out [open $temporary w]
    puts -nonewline $out $text
    close $out
    file rename -force $temporary $copy
  }
  return $copy
}

foreach corner $flow_corners {
  set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {L R SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_[dict get $corner_libs $corner]_nldm_2[12]*]] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [unconditional_gates $lib]
      }
      read_liberty {*}$corner_option $lib
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram7_128x64.lib
}

# Apply the design settings once a database is loaded
if {[ord::get_db_block] ne "NULL"} {
  set_dont_use $::env(DONT_USE_CELLS)
  source $platform/setRC.tcl
  # Keep clocks on M5 to M7
  # With M4 allowed, the trees' mean arrival was 46 ps later on the global
  # routes, while M5 to M7 were under 8% used.
  set_routing_layers -signal M2-M7 -clock M5-M7
}

# Read an SDC and stop on a name that matches nothing or an unconstrained endpoint
# STA only warns about both, so its messages are caught and counted.
proc read_constraints {file} {
  tee -quiet -variable messages [list read_sdc $file]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
  if {$unmatched} {
    puts $messages
    error "$file: $unmatched names match nothing"
  }

  # Sort the unconstrained endpoints
  # A forwarded clock's port is that clock's source, and a scan input that is
  # not stitched yet has no driver, so neither counts as a fault.
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints}
  set unconstrained {}
  set floating 0
  set scan_ends 0
  foreach {- name} [regexp -all -inline -line {^ +(\S+)$} $messages] {
    if {$name in $clock_ports} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr floating
      continue
    }

    # Pass the chain ends that the SDC cuts with a written false path
    if {[scan_end $name $iterm]} {
      incr scan_ends
      continue
    }
    lappend unconstrained $name
  }
  if {[llength $unconstrained]} {
    error "$file: [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 19]"
  }
  puts "constraints: $file read, every name matched, every endpoint constrained ($floating pins not connected yet, $scan_ends scan chain ends cut by the SDC)"
}

# Tell whether an endpoint is a scan output port or a chain's first scan input
# Buffers between a scan_in port and the first flop are followed back.
proc scan_end {name iterm} {
  if {[string match {scan_out*} $name]} {
    return [expr {[[ord::get_db_block] findBTerm $name] ne "NULL"}]
  }
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SI"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_in*} [$bterm getName]]} {
        return 1
      }
    }
    set buffer "NULL"
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set buffer [$net_iterm getInst]
      }
    }
    if {$buffer eq "NULL" || ![string match {BUF*} [[$buffer getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        set net [$buffer_iterm getNet]
      }
    }
  }
  return 0
}

# Stop on a supply pin without a net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
  puts "supplies: every supply pin connected"
}

# Stop on a macro that is unplaced, loose, outside the core, turned or overlapping
# The SRAM pins lie on the west edge in M4, so only R0 and MY keep them on tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
          [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {, }]"
  }
  puts "macros: [llength $macros] placed, fixed, inside the core and apart"
}
