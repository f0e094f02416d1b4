# Placement boxes for the layout picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write every placed cell but fillers and taps, with its kind
set written 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set kind clock
      }
    }
  }
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  puts $out "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr written
}
close $out
puts "placement_boxes: $written cells written to $::env(IMAGE_BOXES)"
