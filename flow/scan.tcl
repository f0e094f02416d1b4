# Scan flop swap

read_db $::env(DESIGN_DIR)/2_3_pdn.odb
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, and a new instance keeps the
# old name so that registers still match the RTL.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# Hand the inferred clock gates to scan_en
# Synthesis ties their test enable low; in shift every gate must pass the clock.
set handed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr handed
}
puts "scan: $handed inferred clock gates take scan_en"

# Bypass clock gates whose enable is tied high
# Synthesis folds a few enables to a constant and keeps their gates. Such a
# gate gates nothing, and STA passes no edge through an ICG with ENA held
# high, so its registers would go untimed.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} continue
  set tied 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$gated getITerms] {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "scan: $bypassed clock gates with a constant enable bypassed"

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

# Connect the new cells' supplies
global_connect
check_supplies

write_db $design_dir/2_4_scan.odb
