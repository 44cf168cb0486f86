# Rounded magnitude: functional ECO edits
# Sourced by the repair step of flow/scripts/eco.tcl on the routed start
# database. ROUND_CONES names the cones that eco/round_cones.py took from the
# patched synthesis.

package require json

set block [ord::get_db_block]
set db [ord::get_db]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

set handle [open $::env(ROUND_CONES)]
set cones [::json::json2dict [read $handle]]
close $handle

# The database's name of an instance: brackets are escaped there
proc odb_name { name } {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 140 "Instance $name is not in the start database"
  }
  return $inst
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc sink_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc is_state { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] }]
}

proc is_buffer { inst } {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc mean_point { points } {
  set count [llength $points]
  return [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count }] \
    [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count }]]
}

# The port that a clock net comes from, through the tree's buffers
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Trace the old cone
# Every gate between the changed registers' data pins and the register,
# macro and port outputs that feed them. Each net on the way that a chain
# of buffers drives from a leaf is kept as a place where a new gate can read
# that leaf.
set changed [dict get $cones changed]
set old_cone [dict create]
set leaf_taps [dict create]
set stack {}
foreach name $changed {
  lappend stack [[[instance $name] findITerm D] getNet]
}
set seen [dict create]
while { [llength $stack] } {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_iterm $net]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { [is_state $inst] } {
    continue
  }
  dict set old_cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend stack [$iterm getNet]
    }
  }
}
puts "Old cone: [dict size $old_cone] gates"

# Find the leaf that a net carries through buffers alone
proc buffered_leaf { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_state $inst] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if { ![is_buffer $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
foreach name [dict keys $old_cone] {
  foreach iterm [[instance $name] getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set leaf [buffered_leaf [$iterm getNet]]
    if { $leaf ne "" } {
      dict lappend leaf_taps $leaf [$iterm getNet]
    }
  }
}

# The area of the changed registers
set changed_points [lmap name $changed { centre [instance $name] }]
set home [mean_point $changed_points]

# Add the new registers
# Each is the scan twin of its synthesized flop, clocked from the ungated
# core clock leaf nearest to the changed registers, with its scan enable
# from the nearest scan flop's, and stitched into that leaf's chain ahead of
# a flop on it.
set added_registers {}
foreach register [dict get $cones registers] {
  lappend added_registers [dict get $register name]
}
set new_nets [dict create]
if { [llength $added_registers] } {
  set best_leaf ""
  set best_distance 0
  set best_flop ""
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [driver_iterm $clock_net]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      continue
    }
    set separation [distance [centre $inst] $home]
    if { $best_leaf ne "" && $separation >= $best_distance } {
      continue
    }
    if { [clock_root $clock_net] ne "clk_core" } {
      continue
    }
    set best_leaf $clock_net
    set best_distance $separation
    set best_flop $inst
  }
  if { $best_leaf eq "" } {
    utl::error FLW 141 "No ungated clk_core leaf found for the new registers"
  }
  puts "New registers: clock leaf [$best_leaf getName], next to [$best_flop getName]"
  set scan_enable [[$best_flop findITerm SE] getNet]

  # Stitch ahead of the nearest flop of that leaf
  set chain_next $best_flop
  set chain_net [[$chain_next findITerm SI] getNet]
  if { $chain_net eq "NULL" } {
    utl::error FLW 142 "[$chain_next getName] has no scan input net"
  }
  [$chain_next findITerm SI] disconnect
  foreach register [dict get $cones registers] {
    set name [dict get $register name]
    set master_name [dict get $register master]
    if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor] } {
      utl::error FLW 143 "Register $name is a $master_name, which has no scan twin here"
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavor}]
    set inst [odb::dbInst_create $block $master [odb_name $name]]
    $inst setLocation [lindex $home 0] [lindex $home 1]
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $best_leaf
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $chain_net
    set output [odb::dbNet_create $block "[odb_name $name]_QN"]
    [$inst findITerm QN] connect $output
    dict set new_nets "[odb_name $name]/QN" $output
    set chain_net $output
    puts "Added register $name ([$master getName])"
  }
  [$chain_next findITerm SI] connect $chain_net
}

# Resolve a reference of the cones to a net of the design
# A leaf is read where the old cone read it through buffers, nearest to the
# changed registers, so that no new wire crosses the die.
set tie_count 0
proc reference_net { reference near } {
  global block new_nets leaf_taps db tie_count
  if { [dict exists $reference net] } {
    set name [dict get $reference net]
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if { [dict exists $reference port] } {
    set bterm [$block findBTerm [dict get $reference port]]
    if { $bterm eq "NULL" } {
      set bterm [$block findBTerm [odb_name [dict get $reference port]]]
    }
    if { $bterm eq "NULL" } {
      utl::error FLW 144 "Port [dict get $reference port] is not in the start database"
    }
    return [$bterm getNet]
  }
  if { [dict exists $reference const] } {
    set cell [expr { [dict get $reference const] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L" }]
    set name "eco_round_tie$tie_count"
    incr tie_count
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    $inst setLocation [lindex $near 0] [lindex $near 1]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [output_iterm $inst] connect $net
    return $net
  }
  set key "[odb_name [dict get $reference inst]]/[dict get $reference pin]"
  if { [dict exists $new_nets $key] } {
    return [dict get $new_nets $key]
  }
  set best [[[instance [dict get $reference inst]] findITerm [dict get $reference pin]] getNet]
  if { $best eq "NULL" } {
    utl::error FLW 145 "Leaf $key has no net"
  }
  if { [dict exists $leaf_taps $key] } {
    set best_distance [distance [centre [[driver_iterm $best] getInst]] $near]
    foreach net [lsort -unique [dict get $leaf_taps $key]] {
      set separation [distance [centre [[driver_iterm $net] getInst]] $near]
      if { $separation < $best_distance } {
        set best $net
        set best_distance $separation
      }
    }
  }
  return $best
}

# Add the new gates
set new_gates {}
foreach cell [dict get $cones cells] {
  set master [$db findMaster [dict get $cell master]]
  if { $master eq "NULL" } {
    utl::error FLW 146 "No master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  $inst setLocation [lindex $home 0] [lindex $home 1]
  $inst setPlacementStatus PLACED
  dict for {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 147 "[dict get $cell master] has no pin $pin"
    }
    $iterm connect [reference_net $reference $home]
  }
  lappend new_gates $inst
}
puts "Added [llength $new_gates] gates of the patched cones"

# Join the registers' data pins to the new cones
foreach sink [dict get $cones sinks] {
  set iterm [[instance [dict get $sink inst]] findITerm [dict get $sink pin]]
  $iterm disconnect
  $iterm connect [reference_net [dict get $sink driver] $home]
}

# Remove the old gates that now drive nothing
set removed {}
set changed_again 1
while { $changed_again } {
  set changed_again 0
  foreach name [dict keys $old_cone] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set output [output_iterm $inst]
    set net [expr { $output eq "NULL" ? "NULL" : [$output getNet] }]
    if { $net ne "NULL" && [sink_count $net] > 0 } {
      continue
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    set changed_again 1
  }
}
set kept [expr { [dict size $old_cone] - [llength $removed] }]
puts "Removed [llength $removed] gates of the old cone; $kept still drive other logic"

# Drop the nets that the removal left without pins
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Place the new cells next to what they connect to
# Each new cell moves to the mean of the cells on its nets, new cells at
# their latest places, a few rounds over; detailed placement then
# legalizes only them.
set new_cells [concat $new_gates [lmap name $added_registers { instance $name }]]
foreach inst [$block getInsts] {
  if { [string match eco_round_tie* [$inst getName]] } {
    lappend new_cells $inst
  }
}
for { set round 0 } { $round < 6 } { incr round } {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI} } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst } {
          lappend points [centre [$other getInst]]
        }
      }
    }
    if { [llength $points] } {
      lassign [mean_point $points] x y
      set x [expr { $x - [[$inst getMaster] getWidth] / 2 }]
      set y [expr { ($y / $site_height) * $site_height }]
      $inst setLocation $x $y
    }
  }
}

# Give the new nets an estimated wire load
# They have no extracted parasitics until the layout is extracted again.
# Timed with pin loads alone, the cone's gates looked about 220 ps faster
# at SS than after routing, and the repair left the cone 230 ps short
# (runs/round.rst). Each net that a new cell drives gets the capacitance of
# a wire as long as its pins' half-perimeter, at 0.19 fF/um (M2 to M4).
set loaded 0
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_cells {
  set output [output_iterm $inst]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set net [$output getNet]
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    set x_min [expr { min($x_min, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set x_max [expr { max($x_max, $x) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set length [expr { double(($x_max - $x_min) + ($y_max - $y_min)) / $dbu }]
  set_load [expr { 0.19 * $length }] [get_nets [$net getName]]
  incr loaded
}
puts "Gave $loaded new nets an estimated wire load"

# Write the lists that the sign-off's exceptions name
set report [open $::env(FLOW_BUILD_DIR)/7_round_edits.txt w]
puts $report "# Functional ECO edits on [file tail $::env(FLOW_BUILD_DIR)]: generated by eco/round_edits.tcl"
foreach name $added_registers {
  puts $report "added_register $name"
}
foreach name [lsort $removed] {
  puts $report "removed $name"
}
puts $report "# [llength $new_gates] gates added, [llength $removed] removed, [llength $added_registers] registers added"
close $report
puts [format "Functional ECO: %d gates and %d registers added, %d gates removed" \
  [llength $new_gates] [llength $added_registers] [llength $removed]]
