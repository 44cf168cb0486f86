# Standard cells changed by an ECO

proc finish { verdict } {
  puts "CHECK change_count $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

# Fail on any Tcl error, so that a crash never reads as a pass
if { [catch {

# Read both databases
# CHANGE_COUNT_MAX is the limit, or none for a count that is only reported.
foreach name {CHANGE_COUNT_START CHANGE_COUNT_FINAL CHANGE_COUNT_MAX} {
  if { ![info exists ::env($name)] } {
    finish "FAIL: $name is not set"
  }
}
foreach name {CHANGE_COUNT_START CHANGE_COUNT_FINAL} {
  if { ![file exists $::env($name)] } {
    finish "FAIL: $::env($name) is missing"
  }
}
proc read_block { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  puts "change_count: read $path, [llength [$block getInsts]] instances"
  return $block
}

# Fill and decap come with the final stage and are no change of the netlist
proc counted { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![string match FILLER* [$master getName]] \
    && ![string match DECAP* [$master getName]] }]
}

# Record every counted cell of the start
set start [read_block $::env(CHANGE_COUNT_START)]
set final [read_block $::env(CHANGE_COUNT_FINAL)]
set cells [dict create]
foreach inst [$start getInsts] {
  if { [counted $inst] } {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Compare the final cells with them
# A change of master counts as resized, Vt swaps included; a cell that is
# both resized and moved counts once, as resized.
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$final getInsts] {
  if { ![counted $inst] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    incr added
    continue
  }
  lassign [dict get $cells $name] master location
  dict unset cells $name
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { $location ne [$inst getLocation] } {
    incr moved
  } else {
    incr kept
  }
}
set removed [dict size $cells]
set total [expr { $added + $removed + $resized + $moved }]
puts "change_count: $added added, $removed removed, $resized resized or swapped, $moved moved, $kept unchanged"
puts "change_count: $total changed standard cells, limit $::env(CHANGE_COUNT_MAX)"
if { $::env(CHANGE_COUNT_MAX) ne "none" && $total > $::env(CHANGE_COUNT_MAX) } {
  finish "FAIL: $total changed cells, over $::env(CHANGE_COUNT_MAX)"
}
finish "PASS"

} message] } {
  finish "FAIL: $message"
}
