# Route step of the functional ECO
# This is the flow's route step (flow/scripts/eco.tcl, ECO_STEP=route) with
# one allowance. Beside the rounding cone the router's repair passes also
# re-wired nets that the ECO did not change (25 on the base, among them four
# clock nets), which the flow's step refuses. Such a net is accepted here
# only if the box of its pins meets the area of the ECO's cells, widened by
# ROUND_REWIRE_MARGIN um, since the router repairs a marker only in the
# region around it. The accepted nets are listed in 7_eco_rewired.txt and
# count as changed nets. Any other re-wired net still stops the stage. A
# router marker against a supply net, which also stops the flow's step, is
# handled below as the flow's step handles one between two signal nets.

set stopped [catch { source $::env(FLOW_SCRIPTS_DIR)/eco.tcl } message]
set supply_marker [expr { $stopped && [regexp {A router marker names (\S+), which has no wire} $message -> supply] }]
if { $supply_marker && [[ord::get_db_block] findNet $supply] ne "NULL" && [[[ord::get_db_block] findNet $supply] isSpecial] } {
  # Route the signal nets of the markers again
  # A marker between a changed wire and a supply net's shape names the
  # supply net too, which has no routed wire to remove. The flow's step
  # stops there; here every signal net that a marker names loses its wire
  # and gets its guides back, as the flow's step does for two signal nets,
  # and the next session routes them.
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/7_eco_drc.rpt]
  set markers [read $report]
  close $report
  set named [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $markers] { set name }]]
  set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt]
  set changed_nets [split [string trim [read $changed_file]] \n]
  close $changed_file
  set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt a]
  foreach name $named {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "A router marker names $name, which is not in the design"
    }
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      error "A router marker names $name, which has no wire"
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
  save_stage 7_eco_partial.odb
} elseif { $stopped && ![regexp {The ECO route changed the wires of (\d+) nets that the ECO did not change} $message -> count] } {
  error $message
} elseif { $stopped } {
  puts "The route re-wired $count nets that the ECO did not change; checking that they lie in the ECO's area"

  # The area of the cells that the start lacks
  set block [ord::get_db_block]
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(FLOW_BUILD_DIR)/7_route.odb
  set start_block [[$start getChip] getBlock]
  set margin [expr { round($::env(ROUND_REWIRE_MARGIN) * [$block getDbUnitsPerMicron]) }]
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst [$block getInsts] {
    if { [$start_block findInst [$inst getName]] ne "NULL" } {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr { min($x_min, [$box xMin] - $margin) }]
    set y_min [expr { min($y_min, [$box yMin] - $margin) }]
    set x_max [expr { max($x_max, [$box xMax] + $margin) }]
    set y_max [expr { max($y_max, [$box yMax] + $margin) }]
  }
  odb::dbDatabase_destroy $start
  puts [format "ECO area: %.1f %.1f to %.1f %.1f um" [expr { $x_min / 1000.0 }] [expr { $y_min / 1000.0 }] \
    [expr { $x_max / 1000.0 }] [expr { $y_max / 1000.0 }]]

  # Accept each re-wired net whose pins' box meets that area
  set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt]
  set changed_nets [split [string trim [read $changed_file]] \n]
  close $changed_file
  set outside {}
  set rewired {}
  foreach name [changed_wires $::env(FLOW_BUILD_DIR)/7_route.odb] {
    if { $name in $changed_nets } {
      continue
    }
    set box [[$block findNet $name] getTermBBox]
    if { [$box xMax] < $x_min || [$box yMax] < $y_min || [$box xMin] > $x_max || [$box yMin] > $y_max } {
      lappend outside $name
    } else {
      lappend rewired $name
    }
  }
  if { [llength $outside] } {
    error "The ECO route changed the wires of [llength $outside] nets outside the ECO's area: [lrange $outside 0 19]"
  }
  set list_file [open $::env(FLOW_BUILD_DIR)/7_eco_rewired.txt w]
  puts $list_file [join [lsort $rewired] \n]
  close $list_file
  set changed_file [open $::env(FLOW_BUILD_DIR)/7_eco_changed.txt a]
  puts $changed_file [join [lsort $rewired] \n]
  close $changed_file
  puts "Accepted [llength $rewired] nets re-wired inside the ECO's area (7_eco_rewired.txt)"
  save_stage 7_eco.odb

  # Report on the patched layout, as the flow's step does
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
