# Timing ECO on the routed database

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS_DIR)/tree_report.tcl
source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl
set step_start [clock seconds]
set shift_sdc [file join [file dirname $::env(SDC_FILE)] pnm_shift.sdc]

# Extract the layout and read it at each corner
# The extraction rules hold one model, so both corners read the same file.
# Each corner needs its own read_spef, since one read serves only the first.
proc read_layout_parasitics { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Report slack in both modes
# In shift mode scan_mode is freed as well. Held at 1 it stops every clock
# edge at the ICGs in OpenSTA, and the registers behind them go untimed.
proc report_mode_figures { shift_sdc } {
  puts "Functional mode"
  read_sdc $::env(SDC_FILE)
  report_slack_figures
  puts "Shift mode, scan_mode free"
  read_sdc $shift_sdc
  unset_case_analysis [get_ports scan_mode]
  report_slack_figures
  read_sdc $::env(SDC_FILE)
}

# Record each instance's master and location, and each net's pins
proc connection_snapshot { block } {
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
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
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $instances $nets]
}

# Read a net's guides as {layer via_layer x_min y_min x_max y_max}
proc guide_boxes { net } {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Give a net the guides read by guide_boxes
proc create_guides { net boxes } {
  set tech [ord::get_db_tech]
  foreach box $boxes {
    lassign $box layer via_layer x_min y_min x_max y_max
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x_min $y_min $x_max $y_max] 0
  }
}

# Guides around a net's pins
# A net that kept its wire through the incremental global route has no
# guides to give back. It gets one box a layer from the lowest layer to
# top_layer, over its pins' bounding box widened by two rows each way.
proc pin_area_guides { net top_layer } {
  set block [ord::get_db_block]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if { [llength $boxes] == 0 } {
    error "Net [$net getName] has no pins to guide"
  }
  set margin [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  set die [$block getDieArea]
  set x_min [expr { max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin) }]
  set y_min [expr { max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin) }]
  set x_max [expr { min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin) }]
  set y_max [expr { min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin) }]
  set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set guides {}
  for { set level 1 } { $level <= $top } { incr level } {
    set via_level [expr { min($level + 1, $top) }]
    lappend guides [list [routing_layer $level] [routing_layer $via_level] $x_min $y_min $x_max $y_max]
  }
  return $guides
}

# The routing layer of a level
proc routing_layer { level } {
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level } {
      return [$layer getName]
    }
  }
  error "No routing layer at level $level"
}

# Move a net's guides to upper layers
# Each guide on a layer in the map moves to the layer it maps to; a via
# guide's far layer maps the same way. A pin's guide on the lowest layer
# gets a stack of guides from there up to the highest layer of the map, so
# that the router can reach the upper wire from the pin. A moved guide is
# widened by widen (dbu) across its layer's direction, and a stack's guides
# above the pin's layer both ways, so that they hold tracks between straps.
proc promote_guides { net layer_map widen } {
  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  set boxes [guide_boxes $net]
  if { [llength $boxes] == 0 } {
    error "Net [$net getName] has no guides to move up"
  }
  set top 0
  foreach layer [dict values $layer_map] {
    set top [expr { max($top, [[$tech findLayer $layer] getRoutingLevel]) }]
  }
  set moved {}
  foreach box $boxes {
    lassign $box layer via_layer x_min y_min x_max y_max
    set level [[$tech findLayer $layer] getRoutingLevel]
    if { $level == 1 } {
      lappend moved [list $layer $via_layer $x_min $y_min $x_max $y_max]
      for { set stack 2 } { $stack <= $top } { incr stack } {
        lappend moved [list [routing_layer $stack] [routing_layer [expr { min($stack + 1, $top) }]] \
          [expr { max([$die xMin], $x_min - $widen) }] [expr { max([$die yMin], $y_min - $widen) }] \
          [expr { min([$die xMax], $x_max + $widen) }] [expr { min([$die yMax], $y_max + $widen) }]]
      }
      continue
    }
    if { [dict exists $layer_map $layer] } {
      set layer [dict get $layer_map $layer]
      if { [[$tech findLayer $layer] getDirection] eq "HORIZONTAL" } {
        set y_min [expr { max([$die yMin], $y_min - $widen) }]
        set y_max [expr { min([$die yMax], $y_max + $widen) }]
      } else {
        set x_min [expr { max([$die xMin], $x_min - $widen) }]
        set x_max [expr { min([$die xMax], $x_max + $widen) }]
      }
    }
    if { [dict exists $layer_map $via_layer] } {
      set via_layer [dict get $layer_map $via_layer]
    }
    lappend moved [list $layer $via_layer $x_min $y_min $x_max $y_max]
  }
  $net clearGuides
  create_guides $net [lsort -unique $moved]
  return [llength [lsort -unique $moved]]
}

# A wire's geometry: its opcodes and operands without the rule entries
# Taking a non-default rule off a net re-encodes its wire without the rule
# entry and flag bits, though no shape changes.
proc wire_geometry { wire } {
  set geometry {}
  set count [$wire length]
  for { set index 0 } { $index < $count } { incr index } {
    set opcode [expr {[$wire getOpcode $index] & 31}]
    if { $opcode != 3 } {
      lappend geometry $opcode [$wire getData $index]
    }
  }
  return $geometry
}

# Whether a wire is an older wire less some of its shapes
# The encoded wire is cut into its paths, each starting at a path opcode,
# and every path of the new wire must be one of the old wire's.
proc wire_paths { wire } {
  set paths {}
  set path {}
  set count [$wire length]
  for { set index 0 } { $index < $count } { incr index } {
    set opcode [expr {[$wire getOpcode $index] & 31}]
    if { $opcode == 0 && [llength $path] } {
      lappend paths $path
      set path {}
    }
    if { $opcode != 3 } {
      lappend path $opcode [$wire getData $index]
    }
  }
  if { [llength $path] } {
    lappend paths $path
  }
  return $paths
}

proc wire_trimmed { wire old_wire } {
  if { $wire eq "NULL" || $old_wire eq "NULL" } {
    return 0
  }
  set old_paths [wire_paths $old_wire]
  foreach path [wire_paths $wire] {
    set index [lsearch -exact $old_paths $path]
    if { $index < 0 } {
      return 0
    }
    set old_paths [lreplace $old_paths $index $index]
  }
  return 1
}

# Compare every net's wire with the routed base
# Returns the nets whose wire geometry differs from the base's, or that the
# base does not have.
proc changed_wires { base_odb } {
  set base [odb::dbDatabase_create]
  odb::read_db $base $base_odb
  set base_block [[$base getChip] getBlock]
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set base_net [$base_block findNet [$net getName]]
    if { $base_net eq "NULL" } {
      lappend changed [$net getName]
      continue
    }
    set wire [$net getWire]
    set base_wire [$base_net getWire]
    if { $wire eq "NULL" || $base_wire eq "NULL" } {
      if { $wire ne $base_wire } {
        lappend changed [$net getName]
      }
    } elseif { [wire_geometry $wire] ne [wire_geometry $base_wire] } {
      lappend changed [$net getName]
    }
  }
  odb::dbDatabase_destroy $base
  return $changed
}

# Keep guides only on the nets that have no wires
# The router assigns tracks to every net that has guides, on top of any
# wires it already has. With the guides of the whole design left in the
# database, it rerouted all 86,000 nets. The guides of the routed nets are
# kept in ::routed_guides, for a net that must be routed again.
proc clear_routed_guides { block } {
  set ::unrouted_nets {}
  set unguided {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      if { [llength [$net getGuides]] } {
        dict set ::routed_guides [$net getName] [guide_boxes $net]
        $net clearGuides
      }
    } elseif { [$net getITermCount] + [$net getBTermCount] > 1 } {
      lappend ::unrouted_nets [$net getName]
      if { [llength [$net getGuides]] == 0 } {
        lappend unguided [$net getName]
      }
    }
  }
  if { [llength $unguided] } {
    error "Nets without wires or guides: [lrange $unguided 0 9]"
  }
}

# Extract the routed layout
# Extraction rewrites the wires it reads. On a database saved after it, the
# router found 287,219 violations in untouched wires a third of the way
# through its first pass over a strip, against 346 on a database that was
# never extracted. The layout is therefore extracted in a session of its
# own, and the repair reads the parasitics into an unchanged database.
if { $::env(ECO_STEP) eq "extract" } {
  load_stage 7_route.odb
  set_thread_count $::env(NUM_CORES)
  read_layout_parasitics $::env(FLOW_BUILD_DIR)/7_eco_before.spef
  set ::clock_tree_built 1
  puts "Before the ECO"
  report_mode_figures $shift_sdc
}

# Repair and legalize
if { $::env(ECO_STEP) eq "repair" } {
  file delete $::env(FLOW_BUILD_DIR)/7_eco_partial.odb $::env(REPORTS_DIR)/7_eco_drc.rpt
  load_stage 7_route.odb
  source $::env(FASTROUTE_TCL)
  set_thread_count $::env(NUM_CORES)
  set_dont_use $::env(PLACE_DONT_USE)
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_BUILD_DIR)/7_eco_before.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  # Keep the flops as they are
  # Every sequential master is barred, so no flop is resized or swapped. A
  # dont_touch on the flops would also stop buffers at their scan inputs
  # (RSZ-3017).
  set_dont_use [get_lib_cells {*/SDF* */DFF* */DHL* */DLL* */ICG*}]

  # Snapshot the netlist
  remove_fillers
  lassign [connection_snapshot $block] instances_before nets_before
  global_route -start_incremental

  # Apply the edits
  # ECO_EDITS_TCL names a Tcl file of netlist edits, read on the extracted
  # layout. It may list the nets it changed in eco_touched_nets, which then
  # lose their wires even if their pins are unchanged.
  set eco_touched_nets {}
  set dont_touch_before [lmap inst [$block getInsts] {
    expr { [$inst isDoNotTouch] ? [$inst getName] : [continue] }
  }]
  set dont_touch_nets_before [lmap net [$block getNets] {
    expr { [$net isDoNotTouch] ? [$net getName] : [continue] }
  }]
  if { [info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne "" } {
    puts "Applying the edits in $::env(ECO_EDITS_TCL)"
    source $::env(ECO_EDITS_TCL)
  }

  # Repair on extracted parasitics
  # Nets that the repair changes lose their parasitics and are timed without
  # wires until the layout is extracted again, unless the edits had every
  # net estimated from placement first (eco/pnm_eco.tcl): the repair then
  # estimates each net that it changes.
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose

  # Repair hold
  # Shift paths first, at their scan inputs, then the functional paths with
  # the test controls held low, on the same parasitics. HB1 to HB4 are the
  # hold cells that the platform bars.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_scan_hold $shift_sdc $::env(SDC_FILE) $::env(ECO_HOLD_MARGIN) 0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Legalize the new and resized cells only
  # Every other cell is LOCKED for the placer and PLACED again after it, so
  # no wire is left on a cell that moved under it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before $name] } {
      continue
    }
    if { [dict get $instances_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Free the cells and nets that the edits kept as planned
  # global_connect skips a dont_touch instance (ODB-0383), which would leave
  # the new cells without supplies. Every instance's supply pins are then
  # checked.
  set freed 0
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] && [$inst getName] ni $dont_touch_before } {
      $inst setDoNotTouch 0
      incr freed
    }
  }
  set freed_nets 0
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] && [$net getName] ni $dont_touch_nets_before } {
      $net setDoNotTouch 0
      incr freed_nets
    }
  }
  puts "Took dont_touch off $freed cells and $freed_nets nets of the edits"
  global_connect
  set unsupplied {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        lappend unsupplied [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if { [llength $unsupplied] } {
    error "[llength $unsupplied] supply pins without a net: [lrange $unsupplied 0 9]"
  }

  # Find the changed instances and nets
  lassign [connection_snapshot $block] instances_after nets_after
  set changed_instances {}
  set added_masters [dict create]
  set resized 0
  set moved 0
  dict for {name record} $instances_after {
    if { ![dict exists $instances_before $name] } {
      dict incr added_masters [lindex $record 0]
      lappend changed_instances $name
    } elseif { [lindex [dict get $instances_before $name] 0] ne [lindex $record 0] } {
      incr resized
      lappend changed_instances $name
    } elseif { [lindex [dict get $instances_before $name] 1] ne [lindex $record 1] } {
      incr moved
      lappend changed_instances $name
    }
  }
  set removed 0
  dict for {name record} $instances_before {
    if { ![dict exists $instances_after $name] } {
      incr removed
    }
  }
  set touched [dict create]
  dict for {name pins} $nets_after {
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
      dict set touched $name 1
    }
  }
  foreach name $changed_instances {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name $eco_touched_nets {
    dict set touched $name 1
  }
  set added [tcl::mathop::+ 0 {*}[dict values $added_masters]]
  puts "ECO netlist: $added added, $resized resized, $moved moved, $removed removed instances; [dict size $touched] nets changed"
  dict for {master count} $added_masters {
    puts "  added $count $master"
  }

  # Remove the wires of the changed nets
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Removed the wires of $destroyed nets"
  global_route -end_incremental

  # Route globally again where the incremental round left a net without
  # guides
  # The incremental global route follows the nets whose cells changed, and
  # misses a net whose only change is a moved pin (the result ports of the
  # ECO revision). A whole global route then gives every net guides; the
  # route step clears the guides of the nets that keep their wires.
  set unguided {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 \
      && [$net getITermCount] + [$net getBTermCount] > 1 } {
      lappend unguided [$net getName]
    }
  }
  if { [llength $unguided] } {
    puts "[llength $unguided] changed nets have no guides after the incremental global route; routing globally again"
    global_route -congestion_iterations 50
  }

  # Move the guides of the nets that the edits name to upper layers
  # The edits may list nets in eco_upper_layer_nets with a map of layers in
  # eco_upper_layer_map and a widening in um in eco_upper_layer_widen, for a
  # path that the default layers make too slow.
  if { [info exists ::eco_upper_layer_nets] } {
    set widen [expr { round($::eco_upper_layer_widen * [$block getDbUnitsPerMicron]) }]
    foreach name $::eco_upper_layer_nets {
      set net [$block findNet $name]
      if { $net eq "NULL" || ![dict exists $touched $name] } {
        error "Net $name to move up is not a changed net"
      }
      puts "Moved the guides of $name up ($::eco_upper_layer_map, widened $::eco_upper_layer_widen um):\
        [promote_guides $net $::eco_upper_layer_map $widen] guides"
    }
  }
  set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt w]
  puts $changed_file [join [lsort [dict keys $touched]] \n]
  close $changed_file

  puts [format "ECO repair: %d added, %d resized, %d moved, %d removed instances, %d nets changed in %d s" \
    $added $resized $moved $removed [dict size $touched] [expr {[clock seconds] - $step_start}]]
  save_stage 7_eco_repair.odb
}

# Route the changed nets
# The router reads the whole die but routes only the nets that have guides:
# the changed nets. Each session is a fresh copy of the design, and the
# sessions repeat until no net is left to route (DRT-1231 below), the last
# one checks and reports.
if { $::env(ECO_STEP) eq "route" } {
  if { [file exists $::env(FLOW_BUILD_DIR)/7_eco_partial.odb] } {
    load_stage 7_eco_partial.odb
  } else {
    load_stage 7_eco_repair.odb
  }
  source $::env(FASTROUTE_TCL)
  set_thread_count $::env(ROUTE_CORES)
  set block [ord::get_db_block]
  set ::routed_guides [dict create]
  clear_routed_guides $block
  puts "[llength $::unrouted_nets] nets to route"
}

if { $::env(ECO_STEP) eq "route" && [llength $::unrouted_nets] } {
  # Take the clock nets' non-default rules off
  # The tree builder gives the root net of each tree and gate a rule of
  # double spacing, which the first routing met. Read back from the
  # database, the router judged those wires by it again and counted spacing
  # markers between them and the rails (2,074 on the whole die at the third
  # attempt, runs/eco.rst), which no pass could clear since those nets have
  # no guides. Their wires stay as routed; only the rule goes, and no later
  # stage routes them.
  set ndr_nets 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "Took the non-default rule off $ndr_nets nets"

  set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITER) \
    -output_drc $drc_report -verbose 1} message]
  set route_log [utl::teeStringEnd]

  # A pin whose access point a new cell has taken stops the router with
  # DRT-1231, also on nets that were not touched. Those nets lose their
  # wires and get their guides back, and the next session routes them.
  if { $failed } {
    set pins [regexp -all -inline -- {Pin (\S+) does not have access point} $route_log]
    if { [llength $pins] == 0 } {
      error "Detailed routing failed: $message"
    }
    set block [ord::get_db_block]
    foreach {match pin} $pins {
      if { [string match PIN/* $pin] } {
        set net [[$block findBTerm [string range $pin 4 end]] getNet]
      } else {
        set separator [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
      }
      if { [$net getWire] eq "NULL" } {
        error "Detailed routing failed: no access point at $pin on the changed net [$net getName]"
      }
      puts "No access point at $pin: net [$net getName] is routed again"
      odb::dbWire_destroy [$net getWire]
      if { [dict exists $::routed_guides [$net getName]] } {
        create_guides $net [dict get $::routed_guides [$net getName]]
      } else {
        create_guides $net [pin_area_guides $net M4]
      }
      set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt a]
      puts $changed_file [$net getName]
      close $changed_file
    }
  } else {
    set report [open $drc_report]
    set markers [read $report]
    close $report
    set router_violations [regexp -all -line {^violation type:} $markers]
    puts "Router violations: $router_violations"
    if { $router_violations > 0 } {
      # A marker that the passes could not clear
      # A marker between a changed net and an untouched one cannot be
      # cleared while the untouched net has no guides, since the router does
      # not move it (runs/eco.rst, ECO revision). Every net that a marker
      # names loses its wire and gets its guides back, and the next session
      # routes them together. A marker that names no net stops the stage.
      set named [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $markers] { set name }]]
      set unnamed [expr { $router_violations - [regexp -all -line {^\s*srcs:.*net:} $markers] }]
      if { [llength $named] == 0 || $unnamed > 0 } {
        save_stage 7_eco_failed.odb
        error "The ECO route left $router_violations router violations, $unnamed naming no net ($drc_report)"
      }
      set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt]
      set changed_nets [split [string trim [read $changed_file]] \n]
      close $changed_file
      set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt a]
      foreach name $named {
        set net [$block findNet $name]
        if { $net eq "NULL" || [$net getWire] eq "NULL" } {
          save_stage 7_eco_failed.odb
          error "A router marker names $name, which has no wire ($drc_report)"
        }
        odb::dbWire_destroy [$net getWire]
        if { [llength [$net getGuides]] == 0 } {
          if { [dict exists $::routed_guides $name] } {
            create_guides $net [dict get $::routed_guides $name]
          } else {
            create_guides $net [pin_area_guides $net M4]
          }
        }
        if { $name ni $changed_nets } {
          puts $changed_file $name
        }
        puts "A router marker names $name: it is routed again"
      }
      close $changed_file
    } else {
      set ::unrouted_nets {}
    }
  }
  puts [format "Route session took %d s" [expr {[clock seconds] - $step_start}]]
  save_stage 7_eco_partial.odb
}

# Check the routing and report
if { $::env(ECO_STEP) eq "route" && [llength $::unrouted_nets] == 0 } {
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.rpt]
  if { ![design_is_routed -verbose] } {
    error "Design has unrouted nets after the ECO"
  }
  global_connect

  # Only the changed nets have new wires
  set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt]
  set changed_nets [split [string trim [read $changed_file]] \n]
  close $changed_file
  set rewired [changed_wires $::env(FLOW_BUILD_DIR)/7_route.odb]
  set stray {}
  foreach name $rewired {
    if { $name ni $changed_nets } {
      lappend stray $name
    }
  }
  puts "Nets with new wires: [llength $rewired], of [llength $changed_nets] changed by the ECO"

  # Accept nets that the router re-wired beside a changed cell
  # The router repairs a marker only in the region around it, so a net
  # that it re-wires while clearing the ECO's markers passes near a cell
  # that the ECO added, resized or moved. Such a net is accepted if the box
  # of its pins meets a changed cell's box widened by ECO_REWIRE_MARGIN um.
  # A net whose wire only lost shapes, such as a patch that the router found
  # twice, adds no metal and is accepted wherever it lies. Both kinds are
  # listed in 7_eco_rewired.txt. Any other re-wired net still stops the stage.
  set accepted {}
  if { [llength $stray] } {
    set block [ord::get_db_block]
    set start [odb::dbDatabase_create]
    odb::read_db $start $::env(FLOW_BUILD_DIR)/7_route.odb
    set start_block [[$start getChip] getBlock]
    set margin [expr { round($::env(ECO_REWIRE_MARGIN) * [$block getDbUnitsPerMicron]) }]
    set areas {}
    foreach inst [$block getInsts] {
      set old [$start_block findInst [$inst getName]]
      if { $old ne "NULL" && [[$old getMaster] getName] eq [[$inst getMaster] getName] \
        && [$old getLocation] eq [$inst getLocation] } {
        continue
      }
      set box [$inst getBBox]
      lappend areas [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
    set outside {}
    foreach name $stray {
      if { [wire_trimmed [[$block findNet $name] getWire] [[$start_block findNet $name] getWire]] } {
        lappend accepted $name
        continue
      }
      set box [[$block findNet $name] getTermBBox]
      set near 0
      foreach area $areas {
        lassign $area x_min y_min x_max y_max
        if { [$box xMax] >= $x_min && [$box yMax] >= $y_min && [$box xMin] <= $x_max && [$box yMin] <= $y_max } {
          set near 1
          break
        }
      }
      if { $near } {
        lappend accepted $name
      } else {
        lappend outside $name
      }
    }
    odb::dbDatabase_destroy $start
    if { [llength $outside] } {
      error "The ECO route changed the wires of [llength $outside] nets that the ECO did not change: [lrange $outside 0 19]"
    }
    set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt a]
    puts $changed_file [join [lsort $accepted] \n]
    close $changed_file
  }
  set list_file [open $::env(FLOW_BUILD_DIR)/7_eco_rewired.txt w]
  puts -nonewline $list_file [join [lsort $accepted] \n]
  close $list_file
  puts "Accepted [llength $accepted] re-wired nets that the ECO did not change (7_eco_rewired.txt): [lrange [lsort $accepted] 0 19]"
  save_stage 7_eco.odb

  # Report on the patched layout
  puts "Extracting the patched layout"
  set ::clock_tree_built 1
  read_layout_parasitics $::env(FLOW_BUILD_DIR)/7_eco_after.spef
  puts "After the ECO"
  report_mode_figures $shift_sdc
  report_design_area
  report_tree_figures
  report_tns
  puts [format "ECO route: %s antenna nets, final session %d s" \
    $antenna_nets [expr {[clock seconds] - $step_start}]]
}
