# Layout outline dump for the picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

proc box_line { out kind box {name ""} } {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
}

# Write the outline, cells, macros, blockages and pins
box_line $out die [$block getDieArea]
box_line $out core [$block getCoreArea]
# Fill and decap cells are left out, so that a routed layout shows where
# the logic sits.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    box_line $out macro [$inst getBBox] [$inst getName]
  } elseif { [string match TAPCELL* [$master getName]] } {
    box_line $out tap [$inst getBBox]
  } elseif { [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
             || [string match DECAP* [$master getName]] } {
    continue
  } elseif { [$inst isPlaced] } {
    box_line $out cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  box_line $out blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] <= 7 } {
        box_line $out pin $box [$bterm getName]
      }
    }
  }
}
close $out
puts "Wrote $::env(PICTURE_DUMP)"
