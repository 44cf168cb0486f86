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
# The base put a port buffer at the old pin and hold cells behind it, on
# the paths to the result slice's clock gates and registers (101 and 46 ps
# at SS in the release base's extracted timing; in the mended RTL's base a
# hold cell on one branch of the port buffer's net). The new route is far
# longer than the hold delay they gave (input delay 0 at the minimum), so
# every buffer and hold cell that result_ready reaches through buffers
# alone goes, and the repeater chain drives the gates behind them itself.
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match HB* $master] || [string match BUF* $master] }]
}
proc input_loads { net } {
  return [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : "" } }] ""]
}
set ::eco_removed_cells {}
set ready_net [[$block findBTerm result_ready] getNet]
while { 1 } {
  set buffers [lsearch -all -inline -not -exact [lmap iterm [input_loads $ready_net] {
    expr { [is_buffer [$iterm getInst]] ? [$iterm getInst] : "" } }] ""]
  if { [llength $buffers] == 0 } {
    break
  }
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    set buffered [output_net $inst]
    foreach iterm [input_loads $buffered] {
      $iterm disconnect
      $iterm connect $ready_net
    }
    lappend ::eco_removed_cells [$inst getName]
    puts "Removed [$inst getName] $master from result_ready"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered
  }
}
if { [llength $::eco_removed_cells] == 0 } {
  utl::error FLW 134 "No buffer at the result_ready pin to take off"
}
lappend ::eco_touched_nets [$ready_net getName]

# Find the cones of the slice's clock-gate enables
# The slice's clock gates are clocked about 140 ps before the registers'
# mean, so the gates from result_ready to their enables bind
# (eco/README.rst). The search follows result_ready through up to four
# gates, buffers not counted, to the ENA pins of clock gates. A cone gate is
# one on such a path; cone[gate] lists the enable pins it reaches.
set max_depth 4
set reach [dict create]
set depth [dict create]
set frontier [list [list $ready_net 0]]
set visited [dict create]
set order {}
while { [llength $frontier] } {
  set frontier [lassign $frontier item]
  lassign $item net level
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      continue
    }
    set next [expr { [is_buffer $inst] ? $level : $level + 1 }]
    if { $next > $max_depth || [dict exists $visited $name] } {
      continue
    }
    dict set visited $name 1
    lappend order $name
    set out [output_net $inst]
    if { $out ne "NULL" } {
      lappend frontier [list $out $next]
    }
  }
}

# A gate reaches the enables that its output net carries, and those that
# the visited gates on that net reach. Taken in reverse visiting order and
# repeated until nothing changes, so that reconvergent paths settle too.
proc enable_pins { net } {
  set pins {}
  foreach iterm [input_loads $net] {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA" } {
      lappend pins $iterm
    }
  }
  return $pins
}
set cone [dict create]
set changed 1
while { $changed } {
  set changed 0
  foreach name [lreverse $order] {
    set out [output_net [$block findInst $name]]
    if { $out eq "NULL" } {
      continue
    }
    set pins [lmap iterm [enable_pins $out] { string cat [[$iterm getInst] getName] }]
    foreach iterm [input_loads $out] {
      set load [[$iterm getInst] getName]
      if { [dict exists $cone $load] } {
        lappend pins {*}[dict get $cone $load]
      }
    }
    set pins [lsort -unique $pins]
    if { [llength $pins] && (![dict exists $cone $name] || [dict get $cone $name] ne $pins) } {
      dict set cone $name $pins
      set changed 1
    }
  }
}
if { [dict size $cone] == 0 } {
  utl::error FLW 136 "No gate between result_ready and a clock gate's enable"
}
puts "Enable cones of result_ready: [dict size $cone] gates to [llength [lsort -unique [concat {*}[dict values $cone]]]] clock gates"

# Take the buffers out of the cones
# In the base a two-buffer chain carries one cone's last gate to five clock
# gates (about 53 ps at SS in the third routed round). The cone's last gate
# drives them itself, sized for them below.
foreach name [dict keys $cone] {
  set inst [$block findInst $name]
  if { ![is_buffer $inst] } {
    continue
  }
  set master [[$inst getMaster] getName]
  set input ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }
  set buffered [output_net $inst]
  foreach iterm [input_loads $buffered] {
    $iterm disconnect
    $iterm connect $input
  }
  lappend ::eco_removed_cells $name
  lappend ::eco_touched_nets [$input getName]
  puts "Removed $name $master from an enable cone"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $buffered
  dict unset cone $name
  set order [lsearch -all -inline -not -exact $order $name]
}

# Clone the cone gates that also drive other logic
# A cone gate whose output also feeds gates outside the cones (the
# registers' next-state logic beside the old pin) gets a clone that serves
# the cones alone, and the original keeps the other loads where it stands.
# The clone reads the clones of the cone gates in front of it. Its output
# takes the enable pins and the cone gates that need no clone.
proc side_loads { net cone } {
  set side {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set is_enable [expr { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA" }]
    if { !$is_enable && ![dict exists $cone [$inst getName]] } {
      lappend side $iterm
    }
  }
  return $side
}
set needs_clone [dict create]
foreach name [dict keys $cone] {
  if { [llength [side_loads [output_net [$block findInst $name]] $cone]] } {
    dict set needs_clone $name 1
  }
}

# A cone gate that feeds a gate that keeps its place for other logic
# serves that logic too, and needs a clone as well.
set changed 1
while { $changed } {
  set changed 0
  foreach name [dict keys $cone] {
    if { [dict exists $needs_clone $name] } {
      continue
    }
    foreach iterm [input_loads [output_net [$block findInst $name]]] {
      if { [dict exists $needs_clone [[$iterm getInst] getName]] } {
        dict set needs_clone $name 1
        set changed 1
        break
      }
    }
  }
}
set clone_of [dict create]
set ::eco_cloned_cells {}
foreach name $order {
  if { ![dict exists $needs_clone $name] } {
    continue
  }
  set inst [$block findInst $name]
  set clone_name ${name}_eco_enable
  set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
  $clone setLocation {*}[$inst getLocation]
  $clone setOrient [$inst getOrient]
  $clone setPlacementStatus PLACED
  set out [output_net $inst]
  set clone_net [odb::dbNet_create $block ${clone_name}_net]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$clone findITerm [[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      $pin connect $clone_net
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [dict exists $clone_of [[$driver getInst] getName]] } {
      set net [$block findNet [dict get $clone_of [[$driver getInst] getName]]_net]
    }
    $pin connect $net
    lappend ::eco_touched_nets [$net getName]
  }
  foreach iterm [input_loads $out] {
    set load [[$iterm getInst] getName]
    set is_enable [expr { [string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA" }]
    if { $is_enable || ([dict exists $cone $load] && ![dict exists $needs_clone $load]) } {
      $iterm disconnect
      $iterm connect $clone_net
    }
  }
  dict set clone_of $name $clone_name
  dict set cone $clone_name [dict get $cone $name]
  lappend ::eco_cloned_cells $clone_name
  lappend ::eco_added_cells $clone_name
  lappend ::eco_touched_nets [$out getName] [$clone_net getName]
  puts "Cloned $name [[$inst getMaster] getName] as $clone_name for [llength [dict get $cone $name]] clock-gate enables"
}

# The gates that serve the enables alone: the clones and the cone gates
# that needed none
set enable_gates [lsearch -all -inline -not -exact [lmap name [dict keys $cone] {
  expr { [dict exists $needs_clone $name] ? "" : $name } }] ""]

# Size up the enable gates
# Each becomes SLVT, an x1 gate becomes x2 where the library has one, and
# a gate that drives enables is sized for them: an inverter to x4 for up to
# four clock gates and x6 for more.
proc faster_master { master enables } {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_SL]
  if { $enables > 0 && [regexp {^INVx[1-5]_} $name] } {
    set name [regsub {^INVx[1-5]_} $name [expr { $enables > 4 ? "INVx6_" : "INVx4_" }]]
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
foreach name $enable_gates {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set faster [faster_master $master [llength [enable_pins [output_net $inst]]]]
  if { $faster ne $master } {
    if { $name in $::eco_cloned_cells } {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      puts "Sized clone $name as $faster"
    } else {
      resize_cell $inst $faster
    }
  }
}

# Move the enable gates to the clock gates they enable
# In the base they stand beside the old pin, up to 60 um from the clock
# gates. Each moves to the centroid of the clock gates that it reaches.
set ::eco_moved_cells {}
foreach name $enable_gates {
  set inst [$block findInst $name]
  lassign [centroid [lmap gate [dict get $cone $name] { box_centre [[$block findInst $gate] getBBox] }]] x y
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  if { $name ni $::eco_cloned_cells } {
    lappend ::eco_moved_cells $name
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      lappend ::eco_touched_nets [[$iterm getNet] getName]
    }
  }
  puts [format "Moved %s to (%.3f, %.3f), the centroid of the %d clock gates it enables" \
    $name $x $y [llength [dict get $cone $name]]]
}

# Rebuffer result_ready from its pin to the slice
# The first repeater stands in the lane above the pin and becomes the port
# buffer. The chain runs to the centroid of the enable gates that
# result_ready drives, and its last repeater drives every load of the
# pin's net.
set loads [input_loads $ready_net]
set critical [lsearch -all -inline -not -exact [lmap iterm $loads {
  expr { [[$iterm getInst] getName] in $enable_gates ? $iterm : "" } }] ""]
if { [llength $critical] == 0 } {
  utl::error FLW 137 "result_ready drives no enable gate"
}
set end [centroid [lmap iterm $critical { box_centre [[$iterm getInst] getBBox] }]]
# The chain runs in the middle row of the first gap of over 1 um between
# M6 straps above the lane, and not in the lane: the lane lies under the lowest pair, so a
# repeater's pin there had no M6 track above it, and in the third routed
# round the router took three of the chain's four nets along M4 despite
# their M6 guides (runs/mends.rst).
set m6_straps {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$core dx] / 2 } {
        lappend m6_straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set m6_straps [lsort -integer -index 0 [lsort -unique $m6_straps]]
set gap_low ""
set gap_high ""
foreach strap $m6_straps {
  lassign $strap y_min y_max
  if { $gap_low ne "" && $y_min - $gap_low > $dbu } {
    set gap_high $y_min
    break
  }
  if { $y_max >= [$lane yMin] } {
    set gap_low [expr { $gap_low eq "" ? $y_max : max($gap_low, $y_max) }]
  }
}
if { $gap_high eq "" } {
  utl::error FLW 141 "No gap between M6 straps above the buffer lane"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ready_row [expr { [$core yMin] + (($gap_low + $gap_high) / 2 - [$core yMin]) / $row_height * $row_height }]
set ready_y [microns [expr { $ready_row + $row_height / 2 }]]
puts [format "result_ready's chain at y %.3f um, between M6 straps at %.3f and %.3f um" \
  $ready_y [microns $gap_low] [microns $gap_high]]
set start [list [pin_x result_ready] $ready_y]
lassign [lane_points $start $end $ready_y {1.0}] length
set count [repeater_count $length $ready_spacing]
set fractions {}
for { set index 0 } { $index < $count } { incr index } {
  lappend fractions [expr { double($index) / $count }]
}
lassign [lane_points $start $end $ready_y $fractions] length points
puts [format "Net result_ready: %.1f um to %d loads, %d on enable paths, %d repeaters" \
  $length [llength $loads] [llength $critical] $count]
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

# Keep the repeaters and result_ready's chain as planned
# The repair estimates every wire with the platform's wire RC, about 1.6
# times M4's resistance, while the chain's guides name M6 and M7: on that
# estimate the chain took 175 ps from the pin to its last repeater, where
# the routed chain of the third round took 139 ps on M4 (runs/mends.rst),
# and the repair put buffers on it that routing would not need. The
# repeaters and the chain's nets are therefore dont_touch, and the stage
# frees them after legalization. The other enable gates and every other
# new net, the outputs' chains among them, are the repair's to size and
# buffer.
set ::eco_kept_nets [list [[[$block findBTerm result_ready] getNet] getName]]
foreach name $::eco_added_cells {
  if { [string match eco_result_* $name] } {
    [$block findInst $name] setDoNotTouch 1
  }
  if { [string match eco_result_ready_* $name] } {
    lappend ::eco_kept_nets ${name}_net
  }
}
# The gates on the chain's last net are kept too, since the repair may not
# reconnect a pin of a dont_touch net (ODB-0372).
foreach name $::eco_kept_nets {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  foreach iterm [input_loads $net] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# Report the edits
set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
puts [format "ECO edits: %d cells added (%d clones), %d resized, %d moved, %d removed, %d pins moved, %d nets touched" \
  [llength $::eco_added_cells] [llength $::eco_cloned_cells] [llength $::eco_resized_cells] \
  [llength $::eco_moved_cells] [llength $::eco_removed_cells] \
  [llength $result_ports] [llength $::eco_touched_nets]]

# Time the changed nets on estimated wires
# The ECO stage reads the extracted parasitics before the edits. A net that
# the edits changed would keep the old route's parasitics, and a new net
# would have none: in the third routed round the repair saw the enable
# path 88 ps faster than the routed layout did (runs/mends.rst). Every net
# is therefore estimated from placement, which also makes the repair
# estimate each net that it changes, and the extracted parasitics are read
# again, at both corners, for every net that the edits left as it was.
# Copy a SPEF without the sections of the given nets
# A coupling capacitor of a kept net to a left-out net becomes a capacitor
# to ground, as the timer takes it without coupling. Names are compared
# without the SPEF's escapes. Returns the numbers of sections left out and
# of capacitors grounded.
proc spef_without { source target names } {
  set drop [dict create]
  foreach name $names {
    dict set drop $name 1
  }
  set in [open $source]
  set out [open $target w]
  set in_map 0
  set in_caps 0
  set skipping 0
  set dropped 0
  set grounded 0
  while { [gets $in line] >= 0 } {
    if { $in_map } {
      if { [regexp {^\*(\d+) (\S+)$} $line -> index name] } {
        if { [dict exists $drop [regsub -all {\\(.)} $name {\1}]] } {
          dict set drop "*$index" 1
        }
      } elseif { $line ne "" } {
        set in_map 0
      }
    }
    if { $line eq "*NAME_MAP" } {
      set in_map 1
    }
    if { [string match {\*D_NET *} $line] } {
      set skipping [dict exists $drop [regsub -all {\\(.)} [lindex [split $line] 1] {\1}]]
      incr dropped $skipping
    }
    if { [string match {\**} $line] } {
      set in_caps [expr { $line eq "*CAP" }]
    } elseif { $in_caps && !$skipping && [llength [split $line]] == 4 } {
      # A coupling capacitor names this net's node and the other net's,
      # in either order
      lassign [split $line] number first second value
      set nets [lmap node [list $first $second] { regsub -all {\\(.)} [lindex [split $node :] 0] {\1} }]
      if { [dict exists $drop [lindex $nets 0]] } {
        set line "$number $second $value"
        incr grounded
      } elseif { [dict exists $drop [lindex $nets 1]] } {
        set line "$number $first $value"
        incr grounded
      }
    }
    if { !$skipping } {
      puts $out $line
    }
    if { $skipping && $line eq "*END" } {
      set skipping 0
    }
  }
  close $in
  close $out
  return [list $dropped $grounded]
}

# Append the sections of the given nets from one SPEF to another
# The timer replaces a corner's parasitics at each read, so the estimated
# nets join the extracted ones in one file. The estimate's units (FF, KOHM)
# become the extracted file's (PF, OHM). Returns the number of sections.
proc spef_append { source target names } {
  set given [dict create]
  foreach name $names {
    dict set given $name 1
  }
  set in [open $source]
  set header [read $in 4096]
  if { ![regexp {\*C_UNIT 1 FF} $header] || ![regexp {\*R_UNIT 1 KOHM} $header] } {
    utl::error FLW 139 "$source is not in FF and KOHM"
  }
  seek $in 0
  set out [open $target a]
  set copying 0
  set section ""
  set copied 0
  while { [gets $in line] >= 0 } {
    if { [string match {\*D_NET *} $line] } {
      lassign [split $line] keyword net total
      set copying [dict exists $given [regsub -all {\\(.)} $net {\1}]]
      if { $copying } {
        puts $out "\n*D_NET $net [expr { $total * 1e-3 }]"
        incr copied
      }
      continue
    }
    if { !$copying } {
      continue
    }
    if { [string match {\**} $line] } {
      set section $line
      puts $out $line
      if { $line eq "*END" } {
        set copying 0
      }
      continue
    }
    set fields [split $line]
    if { $section eq "*CAP" && [llength $fields] == 3 } {
      lset fields 2 [expr { [lindex $fields 2] * 1e-3 }]
    } elseif { $section eq "*RES" && [llength $fields] == 4 } {
      lset fields 3 [expr { [lindex $fields 3] * 1e3 }]
    } elseif { $section eq "*CAP" || $section eq "*RES" } {
      utl::error FLW 140 "Unread line in $source: $line"
    }
    puts $out [join $fields]
  }
  close $in
  close $out
  return $copied
}
set changed_nets [dict create]
foreach name $::eco_touched_nets {
  dict set changed_nets $name 1
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set name [$net getName]
  if { ![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [lsort $pins] } {
    dict set changed_nets $name 1
  }
}
foreach name [dict keys $::nets_before] {
  if { [$block findNet $name] eq "NULL" } {
    dict set changed_nets $name 1
  }
}
# With several corners the estimate writes a file for each, named by corner.
estimate_parasitics -placement -spef_file $::env(FLOW_BUILD_DIR)/7_eco_placement.spef
foreach corner {slow fast} {
  set placement $::env(FLOW_BUILD_DIR)/7_eco_placement_$corner.spef
  set merged $::env(FLOW_BUILD_DIR)/7_eco_merged_$corner.spef
  if { ![file exists $placement] } {
    utl::error FLW 138 "The placement estimate wrote no $placement"
  }
  lassign [spef_without $::env(FLOW_BUILD_DIR)/7_eco_before.spef $merged [dict keys $changed_nets]] \
    dropped grounded
  set estimated [spef_append $placement $merged [dict keys $changed_nets]]
  file delete $placement
  read_spef -corner $corner $merged
}
puts "Parasitics: $dropped changed nets left out of the extracted ones ($grounded coupling capacitors\
  grounded), $estimated of [dict size $changed_nets] changed nets estimated from placement"
