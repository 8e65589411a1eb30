# Outline boxes of a placed database for the layout picture
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# die, instances by kind, signal pins
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] R0"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAP* $master] || [string match FILL* $master] || [string match DECAP* $master]} {
    continue
  }
  set kind cell
  if {$master eq "csl_tile"} {
    set kind tile
  } elseif {[string match fakeram7_* $master]} {
    set kind bank
  } elseif {[string match fakeram_* $master]} {
    set kind list
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] R0"
  }
}
close $out
puts "dump_layout: $::env(ODB) -> $::env(BOXES)"
