# Clock tree: gate cloning, both trees, SRAM leaves and the AXI delay

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 4_place.odb $::env(SDC_FILE)
source $::env(FASTROUTE_TCL)

set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, nearly three times the
# 19 ohm/um of the M5 wires that carry the tree.
set_wire_rc -clock -layer M5

# Clone the large clock gates
# See clock_gates.tcl: the FFT's pipeline enable alone gates 4,682
# registers through one gate, which set the tree's insertion.
source $::env(FLOW_SCRIPTS_DIR)/clock_gates.tcl
clone_clock_gates $::env(CTS_GATE_MAX_FANOUT) $::env(CTS_GATE_CELL)
detailed_placement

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
  -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_EXTRA_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM clock pin on a buffer of its own
# The new buffer copies the register leaf nearest the pin and is fed from
# the tree CTS_SRAM_TAP_LEVEL buffers above that leaf. The macros need 50 ps
# of hold on every input, so their clock comes early: that gives the hold
# margin for free, costs the paths into the macro the same amount of setup,
# and gives it to the macro's read paths, whose data is registered at once.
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
  # Climb CTS_SRAM_TAP_LEVEL buffers up the tree from the leaf, so the pin
  # is clocked about that many buffer delays before the flops beside it.
  for { set level 0 } { $level < $::env(CTS_SRAM_TAP_LEVEL) } { incr level } {
    set driver [$leaf_input getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    foreach driver_iterm [[$driver getInst] getITerms] {
      if { [$driver_iterm isInputSignal] } {
        set leaf_input [$driver_iterm getNet]
      }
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

# Reorder the scan chains by leaf net
source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl
reorder_scan_chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_AXI)}]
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

# Report the tree before repair
source $::env(FLOW_SCRIPTS_DIR)/tree_report.tcl
report_tree_figures
report_slack_figures
report_clock_skew -setup
report_clock_skew -hold

# Connect the new cells' supplies
global_connect

save_stage 5_1_cts.odb
