# Placement boxes for the layout picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  puts $out "$master $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
