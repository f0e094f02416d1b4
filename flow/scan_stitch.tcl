# Scan chain stitching

read_db $::env(DESIGN_DIR)/3_1_global_place.odb
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Find the clock domains
# Each domain is the fan-out of one divider gate, followed through clock
# gates and buffers. Flops on the root itself form a domain of their own,
# because the gates put a cell delay between the root and every branch.
set gates [dict create \
  root [[$block findInst u_clkgen/u_clock_mux] findITerm Y] \
  core [[$block findInst u_clkgen/u_gate_core/u_icg] findITerm GCLK] \
  h    [[$block findInst u_clkgen/u_gate_h/u_icg] findITerm GCLK] \
  q    [[$block findInst u_clkgen/u_gate_q/u_icg] findITerm GCLK]]
set domain_of [dict create]
set domain_flops [dict create]
dict for {domain output} $gates {
  dict set domain_flops $domain {}
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        dict set domain_of [$inst getName] $domain
        dict lappend domain_flops $domain $inst
      } elseif {([string match ICG* $master] && $pin eq "CLK" && ![string match u_clkgen/u_gate_* [$inst getName]]) ||
                [regexp {^(BUF|INV|HB)} $master]} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  puts "scan_stitch: domain $domain has [llength [dict get $domain_flops $domain]] scan flops"
}

# Every scan flop must belong to a domain
set orphans {}
set flop_total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flop_total
  if {![dict exists $domain_of [$inst getName]]} {
    lappend orphans [$inst getName]
  }
}
if {[llength $orphans]} {
  error "scan_stitch: [llength $orphans] scan flops outside the divider clocks: [lrange $orphans 0 9]"
}

# Order each domain in a serpentine by location
# The strip height is about the root of three times the domain's area per
# flop, which keeps the chain wire near its shortest for a uniform spread.
set order {}
foreach domain {root core h q} {
  set flops [dict get $domain_flops $domain]
  if {![llength $flops]} continue
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set strip [expr {max($dbu, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set band [expr {int(($y - $bottom) / $strip)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  puts [format "scan_stitch: domain %s ordered in strips of %.2f um" $domain [expr {$strip / $dbu}]]
}

# Cut the order into equal chains
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * [llength $order] / $chain_count}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# Keep chain ends off synchronizer first stages
# A first stage that drives a scan output would feed an asynchronous value
# straight off the block, so the last two flops of such a chain change places.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {[regexp {/u_rst_[a-z]+/stage1} [[lindex $flops end] getName]]} {
    lset chains $chain [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
}

# Connect a pin to the net that an output drives, creating the net if needed
proc join_output {output input name} {
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $output connect $net
  }
  $input connect $net
}

# Free the scan outputs from their tie cells
# The RTL ties every scan output low, through a buffer that synthesis adds
# at the port, so both cells go and the port takes the chain's last flop.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} break
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Stitch each chain
# SDFH drives only QN, so every flop inverts the shifted bit. A chain that
# changes domain passes through a DLL latch on the earlier domain's clock,
# which is open only while that clock is low and so holds the last bit for
# half a cycle against the later domain's skew.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $design_dir/reports/scan_chains.txt w]
puts $report [format "%-5s %6s %-11s %-11s %-11s %s" chain length inversions latches domains "first flop / last flop"]
set order_file [open $design_dir/reports/scan_chains_order.txt w]
set latch_total 0
set stage_index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  [[lindex $flops 0] findITerm SI] connect $net

  set latches 0
  set domains [dict get $domain_of [[lindex $flops 0] getName]]
  set previous [lindex $flops 0]
  puts $order_file "chain $chain"
  puts $order_file "  [string map {\\ ""} [$previous getName]]"
  foreach inst [lrange $flops 1 end] {
    set from_domain [dict get $domain_of [$previous getName]]
    set to_domain [dict get $domain_of [$inst getName]]
    if {$from_domain eq $to_domain} {
      join_output [$previous findITerm QN] [$inst findITerm SI] "scan_chain${chain}_[incr stage_index]"
    } else {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_${latches}"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      join_output [$previous findITerm QN] [$latch findITerm D] "scan_chain${chain}_[incr stage_index]"
      join_output [$latch findITerm Q] [$inst findITerm SI] "scan_chain${chain}_[incr stage_index]"
      puts $order_file "  [$latch getName] latch on $from_domain"
      lappend domains $to_domain
      incr latches
    }
    puts $order_file "  [string map {\\ ""} [$inst getName]]"
    set previous $inst
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set last_net [[$previous findITerm QN] getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$previous findITerm QN] connect $last_net
  }
  $output connect $last_net

  set length [llength $flops]
  puts $report [format "%-5d %6d %-11s %-11d %-11s %s / %s" $chain $length "$length [expr {$length % 2 ? "odd" : "even"}]" \
    $latches [join $domains ,] [string map {\\ ""} [[lindex $flops 0] getName]] [string map {\\ ""} [$previous getName]]]
  puts "scan_stitch: chain $chain has $length flops and $latches latches, [join $domains ,]"
  incr latch_total $latches
}
close $order_file
close $report

# Supply the new latches
global_connect
check_supplies

# Check the constraints with the chains in place
read_constraints constraints/crepe_hse_flow.sdc

# Buffer the scan ports
source [file join [file dirname [info script]] port_buffers.tcl]
puts "scan_stitch: $flop_total scan flops in $chain_count chains with $latch_total lockup latches"

write_db $design_dir/3_2_scan_stitch.odb
