# Clock tree

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 4_place.odb $::env(SDC_FILE)
source $::env(FASTROUTE_TCL)

set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, nearly three times the
# 19 ohm/um of the M5 wires that carry the tree.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would put every macro on a macro tree of its own, clocked
# well before the flops. Each pin is hung on its own leaf buffer after the tree.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL" } {
      lappend sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "Disconnected [llength $sram_clock_pins] SRAM clock pins"

# Build both trees
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM clock pin on a buffer of its own
# The new buffer copies the register leaf nearest the pin and shares that
# leaf's input net, so the pin is clocked with the flops beside it.
proc register_leaves { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]] } {
        set drives_register 1
      }
    }
    if { $drives_register } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set macro_box [[$iterm getInst] getBBox]
  set nearest ""
  set nearest_distance 1e12
  foreach leaf [register_leaves $root_net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if { $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    puts "No register leaf on [$root_net getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on its net"
    $iterm connect $root_net
    continue
  }
  foreach leaf_iterm [$nearest getITerms] {
    if { [$leaf_iterm isInputSignal] } {
      set leaf_input [$leaf_iterm getNet]
    }
  }
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $leaf_input
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  # Place it just outside the macro's halo, level with the pin
  set offset [expr {4 * [$block getDbUnitsPerMicron]}]
  if { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [$buffer getName] beside leaf [$nearest getName],\
    [format %.1f [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]] um away"
  incr sram_index
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Delay the AXI tree to the core tree's insertion
# clk_axi reaches fewer registers on a shorter tree. Buffers at its root bring
# its mean arrival at the slow corner to within half a buffer of clk_core's.
proc clock_gap {} {
  set core_arrival [mean_clock_arrival clk_core slow]
  set axi_arrival [mean_clock_arrival clk_axi slow]
  puts [format "Mean arrival at slow: clk_core %.1f ps, clk_axi %.1f ps" $core_arrival $axi_arrival]
  return [expr {$core_arrival - $axi_arrival}]
}
set axi_port_net [[$block findBTerm clk_axi] getNet]
set step $::env(CTS_BALANCE_STEP)
set count 0
set gap [clock_gap]
while { $gap > $step / 2.0 && $count < 32 } {
  set buffers [expr {max(1, round($gap / $step))}]
  for { set index 0 } { $index < $buffers } { incr index } {
    insert_buffer -net [$axi_port_net getName] -buffer_cell $::env(CTS_BALANCE_BUFFER) \
      -buffer_name clk_axi_delay_$count -net_name clk_axi_delay_net_$count
    incr count
  }
  estimate_parasitics -placement
  set gap [clock_gap]
}
detailed_placement
estimate_parasitics -placement

# Read the SDC again for the built tree
# Port delays now count from the registers' mean arrival, so repair sees the
# budgets that sign-off judges.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Report before repair
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup in the functional mode
# The SDC holds the test controls low here. Freed, they would put the scan
# enable's fanout on a 941 ps path that only shifts at 5 ns.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose

# Repair hold with the test controls free
# Hold does not depend on the period, so the shift paths are repaired in the
# same pass. The fast corner binds, and the margin covers the step from
# placement to extracted parasitics.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree
# Each register's arrival is midway between its early and late arrival, as
# sign-off takes it. Port registers are those that a port's path starts or
# ends at.
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_name $port] ni {scan_en scan_mode} } {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
foreach clock {clk_core clk_axi} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set arrivals {}
    set port_spread 0
    dict for {pin corners} $pins {
      set arrival [expr {[dict get $corners $corner] * 1e12}]
      lappend arrivals $arrival
      if { [dict exists $port_registers [get_name [get_cells -of_objects $pin]]] } {
        set port_spread [expr {max($port_spread, abs($arrival - [dict get $means $corner] * 1e12))}]
      }
    }
    puts [format "Clock %s %s: %d registers, arrival mean %.1f min %.1f max %.1f ps, port registers within %.1f ps of the mean" \
      $clock $corner [llength $arrivals] [expr {[dict get $means $corner] * 1e12}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $port_spread]
  }
}
foreach entry $sram_clock_pins {
  set iterm [lindex $entry 0]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
  puts [format "SRAM clock %s: arrival slow %.1f fast %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [expr {[dict get $arrival slow] * 1e12}] [expr {[dict get $arrival fast] * 1e12}] \
    [get_property $pin slew_max_rise]]
}
report_clock_skew -setup
report_clock_skew -hold

# Report timing
report_design_area
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner] {
      lappend slacks [get_property $path slack]
    }
    puts [format "Worst %s slack %s: %.1f ps" $check $corner [tcl::mathfunc::min {*}$slacks]]
  }
}
report_tns
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1

# Connect the new cells' supplies
global_connect

save_stage 5_cts.odb
