# Clock tree and cell targets

# Take a setting from the environment
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set corner [setting CORNER slow]
set design_dir [setting DESIGN_DIR build/crepe_hse]
set final_db [setting FINAL_DB $design_dir/6_final.odb]
set report_dir [setting REPORT_DIR $design_dir/reports]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set sdc_file [setting FUNC_SDC constraints/crepe_hse_func.sdc]

# Limits in ps and percent
set insertion_limit [dict create clk_core [setting INSERTION_CORE_PS 350] \
  clk_h [setting INSERTION_DIVIDED_PS 420] clk_q [setting INSERTION_DIVIDED_PS 420]]
set skew_limit [setting SKEW_PS 80]
set alignment_limit [setting ALIGNMENT_PS 80]
set slvt_limit [setting SLVT_PCT 25]

set clocks {clk_core clk_h clk_q}
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# Stop on an input that cannot be read
proc missing {what} {
  global corner
  puts "FAIL  inputs: $what"
  puts "clock_report: $corner corner, stopped on a missing input"
  exit 1
}

# Pick the corner's Liberty
switch -- $corner {
  slow { set kit_corner SS }
  fast { set kit_corner FF }
  default { missing "corner '$corner' is neither slow nor fast" }
}
set liberty_files {}
foreach flavour {L R SL} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${kit_corner}_nldm_$date
  }
}
lappend liberty_files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib

foreach file [list $final_db $sdc_file {*}$liberty_files] {
  if {![file readable $file]} {
    missing "$file not found"
  }
}

# Pick the parasitics
# The sign-off run's extraction is preferred, and either file must be newer
# than the database. PARASITICS=placement estimates them from placement
# instead, and PARASITICS=global_route from a global routing made in this
# session with the flow's layers and reserves, for a database that is not
# routed yet.
set signoff_spef [setting SIGNOFF_SPEF [setting SIGNOFF_OUT build/signoff/crepe_hse]/parasitics/$kit_corner.spef]
set final_spef [setting FINAL_SPEF $design_dir/6_final.spef]
set parasitics [setting PARASITICS extracted]
set spef_file ""
if {$parasitics eq "extracted"} {
  foreach file [list $signoff_spef $final_spef] {
    if {[file readable $file] && [file mtime $file] >= [file mtime $final_db]} {
      set spef_file $file
      break
    }
  }
  if {$spef_file eq ""} {
    missing "no parasitics newer than $final_db at $signoff_spef or $final_spef"
  }
} elseif {$parasitics ni {placement global_route}} {
  missing "PARASITICS is '$parasitics', not extracted, placement or global_route"
}

# Read one corner per session
# With both corners loaded, OpenSTA gives a generated clock the slow corner's
# source latency at the fast corner too, so clk_h and clk_q would mix corners.
puts "clock_report: $corner corner, $final_db"
define_corners $corner
source $platform/liberty_suppressions.tcl
foreach file $liberty_files {
  read_liberty -corner $corner $file
}
read_db $final_db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  missing "$final_db holds no block"
}

set ::clock_tree_built 1
read_sdc $sdc_file

if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note  parasitics estimated from placement, not extracted"
} elseif {$parasitics eq "global_route"} {
  source $platform/setRC.tcl
  set_dont_use [setting DONT_USE_CELLS {}]
  source [file join [file dirname [info script]] .. flow routing_layers.tcl]
  global_route
  estimate_parasitics -global_routing
  puts "note  parasitics estimated from this session's global routing, not extracted"
} else {
  puts "clock_report: parasitics from $spef_file"
  read_spef -corner $corner $spef_file

  # Check that the SPEF covers the clock nets that cells drive
  tee -quiet -variable messages {report_parasitic_annotation -report_unannotated}
  set unannotated [dict create]
  foreach {- name} [regexp -all -inline -line {^ (\S+)$} $messages] {
    dict set unannotated $name 1
  }
  set clock_nets [sta::find_all_clk_nets]
  set bare_nets {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $unannotated "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        lappend bare_nets [$net getName]
      }
    }
  }
  check clock_parasitics [expr {[llength $clock_nets] > 0 && [llength $bare_nets] == 0}] \
    [string trim "[llength $bare_nets] of [llength $clock_nets] clock nets without parasitics [lrange $bare_nets 0 4]"]
}

# Count cells and area
# Fill and decap cells (CORE SPACER) take no part in utilization or counts.
set cell_area 0.0
set cells 0
set taps 0
set macros 0
set slvt 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macros
  } elseif {$type eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
figure cells $cells
figure taps $taps
figure macros $macros
figure fill_cells $fill
figure utilization_pct [format %.1f $utilization]

# Check the SLVT share of standard cells
# Taps and fill are left out of the count, which makes the share larger.
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
figure slvt_cells $slvt
figure slvt_pct [format %.1f $slvt_share]
check slvt [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "%d of %d standard cells (%.1f%%), limit %s%%" $slvt $cells $slvt_share $slvt_limit]

# Collect the clock pins of registers and SRAMs by clock
# Each arrival is the late rising-edge arrival from clk_in, with the SDC's
# derates, so the divided clocks include the path through their gates.
puts "clock_report: clock arrivals at register and SRAM clock pins"
set arrival [dict create]
set clock_pin_of [dict create]
set sink_clock [dict create]
foreach clock $clocks {
  dict set sinks "$clock register" {}
  dict set sinks "$clock sram" {}
}
set unresolved {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    lappend clock_names [get_name $clock]
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {[llength $clock_names] != 1 || [lindex $clock_names 0] ni $clocks || $path eq "NULL"} {
    lappend unresolved "$name ([expr {[llength $clock_names] ? [join $clock_names ,] : {no clock}}])"
    continue
  }
  set clock [lindex $clock_names 0]
  set inst [$block findInst [get_full_name [$pin instance]]]
  set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "sram" : "register"}]
  dict set arrival $name [sta::time_sta_ui [$path arrival]]
  dict set clock_pin_of [get_full_name [$pin instance]] $name
  dict set sink_clock $name $clock
  dict lappend sinks "$clock $kind" $name
}
check clock_pins [expr {[llength $unresolved] == 0 && [dict size $arrival] > 0}] \
  [string trim "[dict size $arrival] register and SRAM clock pins with one functional clock, [llength $unresolved] without [lrange $unresolved 0 4]"]

# Mean, minimum and maximum arrival of a list of pins
proc arrival_stats {pins} {
  global arrival
  set values {}
  foreach pin $pins {
    lappend values [dict get $arrival $pin]
  }
  if {[llength $values] == 0} {
    return {}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Check insertion delay and skew of each clock
# Insertion is judged on the largest arrival at the slow corner, and skew on
# the spread at each corner, both over every clock sink, registers and SRAMs
# together.
foreach clock $clocks {
  set registers [dict get $sinks "$clock register"]
  set srams [dict get $sinks "$clock sram"]
  figure registers_${clock} [llength $registers]
  figure srams_${clock} [llength $srams]
  set register_stats [arrival_stats $registers]
  set sram_stats [arrival_stats $srams]
  set largest {}
  if {[llength $register_stats]} {
    lassign $register_stats mean least most
    figure insertion_mean_${clock}_${corner}_ps [format %.1f $mean]
    figure insertion_max_${clock}_${corner}_ps [format %.1f $most]
    figure skew_registers_${clock}_${corner}_ps [format %.1f [expr {$most - $least}]]
    lappend largest $most
  }
  if {[llength $sram_stats]} {
    lassign $sram_stats mean least most
    figure sram_insertion_mean_${clock}_${corner}_ps [format %.1f $mean]
    figure sram_insertion_max_${clock}_${corner}_ps [format %.1f $most]
    lappend largest $most
  }
  set limit [dict get $insertion_limit $clock]
  if {[llength $register_stats] == 0} {
    check insertion:$clock 0 "no register clock pins on $clock"
    check skew:$clock 0 "no register clock pins on $clock"
    continue
  }
  set most [tcl::mathfunc::max {*}$largest]
  if {$corner eq "slow"} {
    check insertion:$clock [expr {$most <= $limit}] \
      [format "max %.1f ps at the slow corner, registers and SRAMs, limit %s ps" $most $limit]
  } else {
    puts [format "note  insertion:%s: max %.1f ps at the fast corner, judged at the slow corner only" $clock $most]
  }
  lassign [arrival_stats [concat $registers $srams]] mean least most
  figure skew_${clock}_${corner}_ps [format %.1f [expr {$most - $least}]]
  check skew:$clock [expr {$most - $least <= $skew_limit}] \
    [format "%.1f ps over %d registers and %d SRAMs at the %s corner (%.1f to %.1f ps), limit %s ps" \
      [expr {$most - $least}] [llength $registers] [llength $srams] $corner $least $most $skew_limit]
}

# Find the register pairs that cross a ratio
# find_timing_paths from one clock to another gives every crossing endpoint,
# and the netlist fan-in of each endpoint gives all its launching registers,
# which a path search would cut short at reconvergent logic. Enable checks at
# clock gates are left out, since they are no register pair.
puts "clock_report: crossing register pairs"
file mkdir $report_dir
set report_file $report_dir/cross_ratio_$corner.txt
set report [open $report_file w]
puts $report "Cross-ratio clock alignment, $corner corner ($kit_corner Liberty, [expr {$spef_file eq {} ? "parasitics estimated from $parasitics" : $spef_file}])"
puts $report "Arrivals are late rising-edge clock arrivals from clk_in, in ps. The difference is capture minus launch, limit $alignment_limit ps."
puts $report ""
puts $report [format "%-9s %-9s %9s %7s %9s %9s  %s" launch capture endpoints pairs worst_ps limit_ps result]

set total_pairs 0
set listings {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    set pairs [dict create]
    set endpoints 0
    set gating 0
    set scan_inputs 0
    set unmatched {}
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 10000000 -endpoint_path_count 1] {
      set endpoint [$path_end pin]
      set capture_pin [get_full_name [[$path_end target_clk_path] pin]]
      if {[$path_end is_gated_clock] || ![dict exists $arrival $capture_pin]} {
        incr gating
        continue
      }

      # Leave out the scan inputs
      # With scan_en at 0 they carry nothing, and in shift mode every register
      # is on scan_clk, so a lockup latch into SI is no ratio crossing.
      if {[get_property $endpoint lib_pin_name] eq "SI"} {
        incr scan_inputs
        continue
      }

      # Take the timer's launching register as a witness for the fan-in
      set start_inst [get_full_name [[get_property $path_end startpoint] instance]]
      set witness [expr {[dict exists $clock_pin_of $start_inst] ? [dict get $clock_pin_of $start_inst] : ""}]
      set launch_pins {}
      foreach pin [get_fanin -to $endpoint -flat -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $sink_clock $name] && [dict get $sink_clock $name] eq $launch} {
          lappend launch_pins $name
        }
      }
      if {$witness ni $launch_pins} {
        lappend unmatched [get_full_name $endpoint]
        continue
      }
      incr endpoints
      foreach launch_pin $launch_pins {
        dict set pairs "$launch_pin $capture_pin" \
          [expr {[dict get $arrival $capture_pin] - [dict get $arrival $launch_pin]}]
      }
    }

    set count [dict size $pairs]
    incr total_pairs $count
    set ranked [lsort -real -decreasing -index 1 [lmap {key difference} $pairs {list $key [expr {abs($difference)}] $difference}]]
    set worst [expr {$count ? [lindex $ranked 0 2] : 0.0}]
    if {$count == 0 && [llength $unmatched] == 0} {
      set result none
    } elseif {[llength $unmatched]} {
      set result FAIL
    } else {
      set result [expr {abs($worst) <= $alignment_limit ? "PASS" : "FAIL"}]
    }
    puts $report [format "%-9s %-9s %9d %7d %9.1f %9s  %s" $launch $capture $endpoints $count $worst $alignment_limit $result]
    figure alignment_pairs_${launch}_${capture}_${corner} $count
    if {$count} {
      figure alignment_worst_${launch}_${capture}_${corner}_ps [format %.1f $worst]
    }
    set detail [format "worst %.1f ps over %d pairs into %d endpoints at the %s corner, limit %s ps" \
      $worst $count $endpoints $corner $alignment_limit]
    if {$gating || $scan_inputs} {
      append detail ", $gating clock gate enables and $scan_inputs scan inputs left out"
    }
    if {[llength $unmatched]} {
      append detail ", [llength $unmatched] endpoints whose launching register was not found [lrange $unmatched 0 2]"
    }
    if {$result eq "none"} {
      puts "note  alignment:$launch->$capture: no register pair crosses from $launch to $capture"
    } else {
      check alignment:$launch->$capture [expr {$result eq "PASS"}] $detail
    }
    lappend listings $launch $capture [lrange $ranked 0 9]
  }
}
check alignment_pairs [expr {$total_pairs > 0}] "$total_pairs register pairs found across the ratios"

# List the worst pairs of each clock pair
foreach {launch capture ranked} $listings {
  if {[llength $ranked] == 0} continue
  puts $report ""
  puts $report "Worst pairs from $launch to $capture"
  puts $report [format "  %9s %9s %9s  %s" difference launch capture "launch pin -> capture pin"]
  foreach entry $ranked {
    lassign $entry key - difference
    lassign $key launch_pin capture_pin
    puts $report [format "  %9.1f %9.1f %9.1f  %s -> %s" $difference \
      [dict get $arrival $launch_pin] [dict get $arrival $capture_pin] $launch_pin $capture_pin]
  }
}
close $report
puts "clock_report: alignment report in $report_file"

puts [expr {$failures ? "clock_report: $corner corner, $failures failed" : "clock_report: $corner corner, all passed"}]
exit [expr {$failures ? 1 : 0}]
