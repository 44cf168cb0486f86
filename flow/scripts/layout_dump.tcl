# Layout outline dump for the picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

# Name the cells of a start database, if one is given
# Cells that the start lacks are then drawn as ECO cells.
set start_cells [dict create]
if { [info exists ::env(PICTURE_START)] && $::env(PICTURE_START) ne "" } {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(PICTURE_START)
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set start_cells [$inst getName] 1
  }
  odb::dbDatabase_destroy $start_db
}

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
  } elseif { [$inst isPlaced] && [dict size $start_cells] && ![dict exists $start_cells [$inst getName]] } {
    box_line $out eco [$inst getBBox]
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
