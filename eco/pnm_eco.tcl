# Result stream ECO edits

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::eco_touched_nets {}
set ::eco_added_cells {}
set ::eco_resized_cells {}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc box_centre { box } {
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc centroid { points } {
  set count [llength $points]
  return [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count }] \
    [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count }]]
}

# Find the result ports
set result_ports {}
foreach bterm [$block getBTerms] {
  if { [string match result_* [$bterm getName]] } {
    lappend result_ports [$bterm getName]
  }
}
set result_ports [lsort -dictionary $result_ports]

# Take the pin shape of the south edge
# The base's RxMER pins sit there, so their layer and size serve as they are.
set pin_layer [$tech findLayer $::env(IO_PLACER_V)]
set pin_width 0
set south_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMin] == [$die yMin] && [[$box getTechLayer] getName] eq [$pin_layer getName] } {
        set pin_width [$box getDX]
        set pin_depth [$box getDY]
        if { ![string match result_* [$bterm getName]] } {
          lappend south_pins [list [$bterm getName] [$box xMin] [$box xMax]]
        }
      }
    }
  }
}
if { $pin_width == 0 } {
  utl::error FLW 130 "No pin on [$pin_layer getName] along the south edge to copy"
}

# Choose the slots
# The base's pins stand on every second track from the first, so the result
# pins take the easternmost such slots that still lie in the edge's west third.
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set west_third [expr { [$die xMin] + [$die dx] / 3.0 }]
set slots {}
for { set index 0 } { $index < [llength $tracks] } { incr index 2 } {
  set x [lindex $tracks $index]
  if { $x + $pin_width / 2 > $west_third } {
    break
  }
  lappend slots $x
}
set slots [lrange $slots end-[expr { [llength $result_ports] - 1 }] end]
foreach pin $south_pins {
  lassign $pin name x_min x_max
  if { $x_max >= [lindex $slots 0] - $pin_width && $x_min <= [lindex $slots end] + $pin_width } {
    utl::error FLW 133 "Pin $name stands among the result pins' slots"
  }
}

# Move the result pins in bit order
foreach port $result_ports x $slots {
  place_pin -pin_name $port -layer [$pin_layer getName] \
    -location [list [microns $x] [microns [expr { [$die yMin] + $pin_depth / 2 }]]] \
    -pin_size [list [microns $pin_width] [microns $pin_depth]] -force_to_die_boundary
}
puts [format "Moved %d result pins to %.3f-%.3f um on the south edge, %s" \
  [llength $result_ports] [microns [lindex $slots 0]] [microns [lindex $slots end]] [$pin_layer getName]]

# Find the buffer lane
# The floorplan keeps a soft blockage along the south edge of the core from
# the west third to the output stage.
set core [$block getCoreArea]
set lane ""
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [[$blockage getBBox] yMin] == [$core yMin] } {
    set lane [$blockage getBBox]
  }
}
if { $lane eq "" } {
  utl::error FLW 131 "No buffer lane along the south edge of the core"
}
set lane_y [microns [expr { ([$lane yMin] + [$lane yMax]) / 2 }]]
puts [format "Buffer lane %.3f-%.3f um at y %.3f um" [microns [$lane xMin]] [microns [$lane xMax]] $lane_y]

# Place points along a net's path
# The path drops from its start to the lane, runs along it and rises to its
# end. Each fraction of its length gives one point.
proc lane_points { from to lane_y fractions } {
  lassign $from x0 y0
  lassign $to x1 y1
  set legs [list [list $x0 $y0 $x0 $lane_y] [list $x0 $lane_y $x1 $lane_y] [list $x1 $lane_y $x1 $y1]]
  set length [expr { abs($y0 - $lane_y) + abs($x1 - $x0) + abs($y1 - $lane_y) }]
  set points {}
  foreach fraction $fractions {
    set left [expr { $fraction * $length }]
    foreach leg $legs {
      lassign $leg xa ya xb yb
      set step [expr { abs($xb - $xa) + abs($yb - $ya) }]
      if { $left <= $step || $leg eq [lindex $legs end] } {
        set share [expr { $step > 0 ? min(1.0, $left / $step) : 0.0 }]
        lappend points [list [expr { $xa + $share * ($xb - $xa) }] [expr { $ya + $share * ($yb - $ya) }]]
        break
      }
      set left [expr { $left - $step }]
    }
  }
  return [list $length $points]
}

# Insert a repeater on a net
# The given instance pins move to a new net on the repeater's far side: its
# input side if they include the driver, else its output side. The cell is
# placed at its planned point and legalized by the ECO stage.
proc add_repeater { cell name location net moved } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign $location x y
  $inst setLocation [expr { round($x * [$block getDbUnitsPerMicron]) }] [expr { round($y * [$block getDbUnitsPerMicron]) }]
  $inst setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_net]
  set driver_moved 0
  foreach terminal $moved {
    if { [$terminal isOutputSignal] } {
      set driver_moved 1
    }
    $terminal disconnect
    $terminal connect $far_net
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect [expr { $driver_moved ? $far_net : $net }]
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect [expr { $driver_moved ? $net : $far_net }]
    }
  }
  lappend ::eco_touched_nets [$net getName] [$far_net getName]
  lappend ::eco_added_cells $name
  puts [format "Added %s %s at (%.3f, %.3f)" $name $cell $x $y]
}

# Give a cell a new size and record its nets
proc resize_cell { inst cell } {
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      lappend ::eco_touched_nets [[$iterm getNet] getName]
    }
  }
  lappend ::eco_resized_cells [$inst getName]
  puts "Resized [$inst getName] from $old to $cell"
}

# Find a port's driver and pin
proc port_driver { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 132 "Output $port has no driver"
}

proc pin_x { port } {
  return [lindex [box_centre [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]] 0]
}

# Count the repeaters of a path
proc repeater_count { length spacing } {
  return [expr { max(1, int(ceil($length / $spacing))) }]
}

# Set the repeater plan
# The derivation of cells and spacing is in eco/README.rst.
set output_cell BUFx6f_ASAP7_75t_SL
set output_spacing 100.0
set ready_cell BUFx12f_ASAP7_75t_SL
set ready_spacing 100.0

# Rebuffer each output from its port buffer to its pin
# The register and its inverter stay where they are, and the old port
# buffer, where there is one, gets the repeaters' size to drive the first
# stretch. The last repeater stands in the lane above the pin and becomes
# the port buffer.
foreach port $result_ports {
  if { [[$block findBTerm $port] getIoType] ne "OUTPUT" } {
    continue
  }
  set driver [port_driver $port]
  if { [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    resize_cell [$driver getInst] $output_cell
  }
  set start [box_centre [[$driver getInst] getBBox]]
  set end [list [pin_x $port] $lane_y]
  lassign [lane_points $start $end $lane_y {1.0}] length
  set count [repeater_count $length $output_spacing]
  set fractions {}
  for { set index 1 } { $index <= $count } { incr index } {
    lappend fractions [expr { double($index) / $count }]
  }
  lassign [lane_points $start $end $lane_y $fractions] length points
  puts [format "Net %s: %.1f um from %s, %d repeaters" $port $length [[$driver getInst] getName] $count]
  set index 0
  foreach point $points {
    incr index
    add_repeater $output_cell eco_[string map {[ _ ] ""} $port]_$index $point \
      [[$block findBTerm $port] getNet] [list [port_driver $port]]
  }
}

# Take the base's buffers off result_ready
# The base put a hold cell and a port buffer in series at the old pin (101
# and 46 ps at SS in the base's extracted timing). The new route is far
# longer than the hold delay they gave, so both go, and the repeater chain
# drives the result slice's gates itself.
set ::eco_removed_cells {}
set ready_net [[$block findBTerm result_ready] getNet]
while { 1 } {
  set loads [lsearch -all -inline -not -exact [lmap iterm [$ready_net getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : "" } }] ""]
  if { [llength $loads] != 1 } {
    break
  }
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if { ![string match HB* $master] && ![string match BUF* $master] } {
    break
  }
  set output_net ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output_net [$iterm getNet]
    }
  }
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $ready_net
    }
  }
  lappend ::eco_removed_cells [$inst getName]
  puts "Removed [$inst getName] $master from result_ready"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
if { [llength $::eco_removed_cells] == 0 } {
  utl::error FLW 134 "No buffer at the result_ready pin to take off"
}
lappend ::eco_touched_nets [$ready_net getName]

# Size up the gates between result_ready and the slice's clock gates
# The slice's clock gates are clocked about 135 ps before the registers'
# mean, so these gates bind (eco/README.rst). Each gate on a path from
# result_ready to a clock gate's enable becomes SLVT, an x1 gate becomes x2
# where the library has one, and an inverter that drives enables becomes x4.
# The search counts up to three gates and passes through hold cells, which
# the base's repair may have put behind the port buffer.
proc faster_master { master drives_gates } {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_SL]
  if { $drives_gates && [regexp {^INVx[1-3]_} $name] } {
    set name [regsub {^INVx[1-3]_} $name INVx4_]
  } elseif { [regexp {^([A-Z0-9]+)x1_} $name match function] } {
    set bigger [regsub {x1_} $name x2_]
    if { [[ord::get_db] findMaster $bigger] ne "NULL" } {
      set name $bigger
    }
  }
  if { [[ord::get_db] findMaster $name] eq "NULL" } {
    utl::error FLW 135 "No master $name for $master"
  }
  return $name
}
set enable_gates [dict create]
set enable_paths [dict create]
set enabled_gates [dict create]
set frontier [list [list $ready_net {}]]
while { [llength $frontier] } {
  set frontier [lassign $frontier item]
  lassign $item net path
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      if { [[$iterm getMTerm] getName] eq "ENA" } {
        foreach gate $path {
          if { ![dict exists $enable_gates $gate] } {
            dict set enable_gates $gate 1
          }
        }
        if { [llength $path] } {
          dict set enable_gates [lindex $path end] 2
          dict lappend enable_paths [lindex $path end] {*}$path
          dict lappend enabled_gates [lindex $path end] $inst
        }
      }
      continue
    }
    if { [[$inst getMaster] isSequential] || [llength $path] >= 3 } {
      continue
    }

    # Look through the base's hold cells, which stay, to the gates behind them
    set next [expr { [string match HB* $master] ? $path : [concat $path [list [$inst getName]]] }]
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        lappend frontier [list [$pin getNet] $next]
      }
    }
  }
}
dict for {name role} $enable_gates {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set faster [faster_master $master [expr { $role == 2 }]]
  if { $faster ne $master } {
    resize_cell $inst $faster
  }
}

# Move each enable's gates to the clock gates they enable
# In the base they stand beside the old pin, up to 60 um from the clock
# gates, and the inverter's wire to them took 23 ps at SS in the first
# routed round. At the clock gates' centroid the wire is shorter, and
# result_ready's chain comes from the south, nearer to them too.
set ::eco_moved_cells {}
dict for {driver path} $enable_paths {
  set clock_gates [lsort -unique [dict get $enabled_gates $driver]]
  lassign [centroid [lmap gate $clock_gates { box_centre [$gate getBBox] }]] x y
  foreach name [lsort -unique $path] {
    if { $name in $::eco_moved_cells } {
      continue
    }
    set inst [$block findInst $name]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    lappend ::eco_moved_cells $name
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
        lappend ::eco_touched_nets [[$iterm getNet] getName]
      }
    }
    puts [format "Moved %s to (%.3f, %.3f), the centroid of the %d clock gates that %s enables" \
      $name $x $y [llength $clock_gates] $driver]
  }
}

# Rebuffer result_ready from its pin to the slice
# The first repeater stands in the lane above the pin and becomes the port
# buffer; the last drives the slice's gates.
set loads [lsearch -all -inline -not -exact [lmap iterm [$ready_net getITerms] {
  expr { [$iterm isInputSignal] ? $iterm : "" } }] ""]
set end [centroid [lmap iterm $loads { box_centre [[$iterm getInst] getBBox] }]]
set start [list [pin_x result_ready] $lane_y]
lassign [lane_points $start $end $lane_y {1.0}] length
set count [repeater_count $length $ready_spacing]
set fractions {}
for { set index 0 } { $index < $count } { incr index } {
  lappend fractions [expr { double($index) / $count }]
}
lassign [lane_points $start $end $lane_y $fractions] length points
puts [format "Net result_ready: %.1f um to %d loads, %d repeaters" $length [llength $loads] $count]
set index 0
foreach point $points {
  incr index
  add_repeater $ready_cell eco_result_ready_$index $point [[lindex $loads 0] getNet] $loads
}

# Route the chain on M6 and M7
# The global router puts the lane's long nets on M2. On M4 and M5 the chain
# took 181.6 ps from the pin to the last gates at SS in the first routed
# round, 0.51 ps/um; M6 and M7 have 0.6 times M4's resistance
# (eco/README.rst). The ECO stage moves these nets' guides up after global
# routing, widened by half the M6 strap pitch so that they hold free tracks
# between the power straps.
set ::eco_upper_layer_nets [lmap index [lsearch -all $::eco_added_cells eco_result_ready_*] {
  string cat [lindex $::eco_added_cells $index] _net
}]
set ::eco_upper_layer_map {M2 M6 M3 M7 M4 M6 M5 M7}
set ::eco_upper_layer_widen 2.7

# Keep the repeaters as planned
# The ECO stage's repair times the new nets without wires until the layout
# is extracted again, so it would see the repeaters as bare delay and take
# them out.
foreach name [lsort -unique [concat $::eco_added_cells $::eco_resized_cells $::eco_moved_cells]] {
  [$block findInst $name] setDoNotTouch 1
}

# Report the edits
set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
puts [format "ECO edits: %d cells added, %d resized, %d moved, %d removed, %d pins moved, %d nets touched" \
  [llength $::eco_added_cells] [llength $::eco_resized_cells] [llength $::eco_moved_cells] \
  [llength $::eco_removed_cells] \
  [llength $result_ports] [llength $::eco_touched_nets]]
