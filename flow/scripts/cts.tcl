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

# Build the enable trees of the cloned gates
source $::env(FLOW_SCRIPTS_DIR)/control_tree.tcl
build_enable_trees BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $::env(CONTROL_MAX_FANOUT)

# Build the test controls' trees
# The clones hang on the old gates' scan_mode nets, so both trees are built
# again here, ahead of the clock tree, and the controls are freed to report
# their slew.
foreach port {scan_en scan_mode} {
  build_control_tree $port BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $::env(CONTROL_MAX_FANOUT)
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS_DIR)/tree_report.tcl
report_control_slew {scan_en scan_mode}
read_sdc $::env(SDC_FILE)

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

# Centre the drivers of slow tree nets
# The tree builder leaves a few upper nets with the driver at one end of a
# span of about 100 um, whose far loads then see a slow edge through the
# wire. Such a driver moves to the middle of its loads' box. A slow net with
# one load, such as a link of the repeater chain from the port to the root,
# gets a repeater halfway instead, which delays every register alike. A
# centred driver that is still slow is upsized. The threshold leaves room for the step from estimated to extracted wires,
# which raised the tree's slews by about a third.
proc tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_axi] getNet]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] || !([string match BUF* $master] || [string match ICG* $master]) } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc centre_slow_drivers { limit } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach net [tree_nets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set worst 0
    set xs {}
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      incr loads
    }
    if { $worst <= $limit } {
      continue
    }
    set inst [$driver getInst]
    if { $loads == 1 } {
      lassign [$driver getAvgXY] found driver_x driver_y
      set location [list [expr {($driver_x + [lindex $xs 0]) / 2.0 / $dbu}] [expr {($driver_y + [lindex $ys 0]) / 2.0 / $dbu}]]
      insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) -location $location \
        -buffer_name clock_repeater_$::clock_repeaters -net_name clock_repeater_net_$::clock_repeaters
      puts [format "Repeat %s after %s: %.1f ps" [$net getName] [$inst getName] $worst]
      incr ::clock_repeaters
    } elseif { [dict exists $::centred [$inst getName]] } {
      if { [[$inst getMaster] getName] eq $::env(CTS_STRONG_BUFFER) } {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $::env(CTS_STRONG_BUFFER)]
      puts [format "Upsize %s of %s: %.1f ps" [$inst getName] [$net getName] $worst]
    } elseif { [string match clkbuf_* [$inst getName]] } {
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      puts [format "Centre %s of %s: %.1f ps, from %s to %d %d" [$inst getName] [$net getName] $worst [$inst getLocation] $x $y]
      $inst setLocation $x $y
      dict set ::centred [$inst getName] 1
    } else {
      continue
    }
    incr moved
  }
  return $moved
}

set ::clock_repeaters 0
set ::centred {}
foreach pass {1 2 3} {
  if { [centre_slow_drivers $::env(CTS_CENTRE_SLEW)] == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Hang each SRAM clock pin on a buffer of its own
# The macros need 50 ps of hold on every input, so each is clocked
# CTS_SRAM_EARLY ps ahead of the registers around it at SS. That gives the
# hold margin without delay cells, costs the paths into the macro the same
# setup, and gives it to the read paths, whose data is registered at once.
# The pin's buffer sits beside the macro and shares the input net of the
# tree buffer whose output arrives nearest that time, within 60 um and on a
# net that is not already slow.
proc tree_buffers { net } {
  set buffers {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      if { ![string match sram_clock_buffer_* [$inst getName]] } {
        lappend buffers $inst
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $buffers
}

proc slow_arrival { pin } {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrival clk_core slow] * 1e12}]
}

proc pick_tap { root_net pin_x pin_y target } {
  sta::worst_slack_cmd max
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chosen ""
  set best_score 1e12
  foreach buffer [tree_buffers $root_net] {
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if { $distance > 60 } {
      continue
    }
    set output [get_pins -quiet [$buffer getName]/Y]
    if { $output eq "" || [get_property [get_pins [$buffer getName]/A] slew_max] > $::env(CTS_CENTRE_SLEW) - 10 } {
      continue
    }
    set arrival [slow_arrival $output]
    set score [expr {abs($arrival - $target) + 0.05 * $distance}]
    if { $score < $best_score } {
      set chosen [list $buffer $arrival]
      set best_score $score
    }
  }
  return $chosen
}

proc tap_candidates { root_net pin_x pin_y target offset count } {
  sta::worst_slack_cmd max
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach buffer [tree_buffers $root_net] {
    lassign [$buffer getLocation] x y
    if { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) > 60 } {
      continue
    }
    set input [get_pins -quiet [$buffer getName]/A]
    if { $input ne "" && [get_property $input slew_max] <= $::env(CTS_CENTRE_SLEW) - 10 } {
      lappend ranked [list $buffer [expr {abs([slow_arrival $input] + $offset - $target)}]]
    }
  }
  set found {}
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]] {
    lappend found [lindex $entry 0]
  }
  return $found
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
}

lassign [::clock_arrival::measure clk_core] clock_name register_pins clock_means
set register_arrivals {}
dict for {pin corners} $register_pins {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  lappend register_arrivals [list $x $y [expr {[dict get $corners slow] * 1e12}]]
}
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set sram_taps {}
set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]

  # Aim at the registers within 40 um of the pin
  set sum 0.0
  set count 0
  foreach register $register_arrivals {
    lassign $register x y arrival
    if { abs($x - $pin_x) + abs($y - $pin_y) <= 40 * $dbu } {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if { $count == 0 } {
    set local_mean [expr {[dict get $clock_means slow] * 1e12}]
  } else {
    set local_mean [expr {$sum / $count}]
  }
  set target [expr {$local_mean - $::env(CTS_SRAM_EARLY)}]

  set chosen [pick_tap $root_net $pin_x $pin_y $target]
  if { $chosen eq "" } {
    puts "No tree buffer within 60 um of $pin_name: it stays on [$root_net getName]"
    $iterm connect $root_net
    continue
  }
  lassign $chosen tap tap_arrival

  # Place the buffer outside the macro's halo, level with the pin
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [input_net $tap]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {4 * $dbu}]
  if { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_taps [list $iterm $buffer $root_net $pin_x $pin_y $target $tap_arrival]
  puts [format "%s: %s fed beside %s, registers %.1f ps from %d, target %.1f ps, tap %.1f ps" \
    $pin_name [$buffer getName] [$tap getName] $local_mean $count $target $tap_arrival]
  incr sram_index
}

# Correct each tap by the offset measured at the pin
# The pin's arrival differs from the tap buffer's output by the stub, the
# buffer's own load and the wire to the macro. The first choice measures
# that offset from the buffer's input, and the tap is chosen again by the
# arrival at its input plus that offset.
estimate_parasitics -placement
sta::worst_slack_cmd max
set moves {}
foreach entry $sram_taps {
  lassign $entry iterm buffer root_net pin_x pin_y target
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set offset [expr {[slow_arrival $pin] - [slow_arrival [get_pins [$buffer getName]/A]]}]
  lappend moves [list $buffer [lindex [tap_candidates $root_net $pin_x $pin_y $target $offset 1] 0]]
}
foreach move $moves {
  lassign $move buffer tap
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [input_net $tap]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $sram_taps {
  lassign $entry iterm buffer root_net pin_x pin_y target
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%s: %.1f ps from target" [get_full_name $pin] [expr {[slow_arrival $pin] - $target}]]
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Centre the drivers that the SRAM taps slowed
# A tap adds a buffer and a stub up to 60 um long to a net that was fast
# enough, so the slow nets are looked for again.
foreach pass {1 2 3} {
  if { [centre_slow_drivers $::env(CTS_CENTRE_SLEW)] == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Reorder the scan chains by leaf net
source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl
reorder_scan_chains [expr {$::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_AXI)}]

# Buffer the outputs again
# The chains' new last flops drive scan_out directly.
buffer_output_ports BUFx2_ASAP7_75t_L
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

# Report the tree before repair
report_tree_figures
report_clock_slew
report_slack_figures
report_clock_skew -setup
report_clock_skew -hold

# Connect the new cells' supplies
global_connect

save_stage 5_1_cts.odb
