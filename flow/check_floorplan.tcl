# Floorplan and scan targets

set placed_odb [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_BUILD_DIR)/4_place.odb" }]
set floorplan_odb [expr { [info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$::env(FLOW_BUILD_DIR)/2_floorplan.odb" }]
set failures 0

proc check { ok what } {
  global failures
  if { $ok } {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc macros_of { block } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return [lsort -command west_first $found]
}

proc west_first { a b } {
  return [expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }]
}

proc cell_area { block } {
  set cells 0.0
  set macros 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
      set taps [expr { $taps + $area }]
    } else {
      set cells [expr { $cells + $area }]
    }
  }
  return [list $cells $macros $taps]
}

# Utilization at the floorplan
puts "Floorplan $floorplan_odb"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set core [$floorplan_block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
lassign [cell_area $floorplan_block] cells macros taps
set utilization [expr { 100.0 * ($cells + $macros) / $core_area }]
set target $::env(CORE_UTILIZATION_TARGET)
check [expr { abs($utilization - $target) <= 0.5 }] \
  [format "utilization %.2f%% of cells and macros at the floorplan (target %g%%, %.2f%% with taps)" \
    $utilization $target [expr { 100.0 * ($cells + $macros + $taps) / $core_area }]]

# Placed design
puts "Placed design $placed_odb"
read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr { $core_width / $core_height }]

# Outline
check [expr { $core_height >= $::env(CORE_HEIGHT) - 0.3 }] [format "core height %.2f um (at least %g)" $core_height $::env(CORE_HEIGHT)]
check [expr { $aspect >= 4.2 && $aspect <= 4.6 }] [format "aspect %.2f (4.2 to 4.6)" $aspect]
check [expr { [$core dx] == [[$floorplan_block getCoreArea] dx] && [$core dy] == [[$floorplan_block getCoreArea] dy] }] \
  "core outline unchanged since the floorplan"

# Macros: count, orientation, north edge, halos, order
set macros [macros_of $block]
check [expr { [llength $macros] == 14 }] "[llength $macros] macros (14)"
set expected {
  {fakeram_256x128 *u_window*u_macro MY}
  {fakeregfile_128x64 *u_hist*u_macro R0}
  {fakeram_256x128 *stage1*ram_lo*u_macro MY}
  {fakeram_256x128 *stage1*ram_hi*u_macro R0}
  {fakeram_256x128 *stage2*u_macro MY}
  {fakeram7_64x256 *stage3*u_macro R0}
  {fakeram_256x64 *twiddle1*u_macro MY}
  {fakeram7_128x64 *stage4*u_macro R0}
  {fakeregfile_64x64 *stage5*u_macro MY}
  {fakeregfile_64x64 *stage6*u_macro R0}
  {fakeram_256x128 *u_acc*bank0*u_macro MY}
  {fakeram_256x128 *u_acc*bank1*u_macro R0}
  {fakeram_256x128 *u_acc*bank2*u_macro MY}
  {fakeram_256x128 *u_acc*bank3*u_macro R0}
}
set order_ok [expr { [llength $macros] == [llength $expected] }]
set flush_ok 1
set halo_ok 1
set orient_ok 1
set status_ok 1
set overlap_ok 1
set previous ""
foreach inst $macros entry $expected {
  if { $inst eq "" } {
    break
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { $entry ne "" } {
    lassign $entry master pattern orient
    if { [[$inst getMaster] getName] ne $master || ![string match $pattern $name] || [$inst getOrient] ne $orient } {
      set order_ok 0
      puts "      $name ([[$inst getMaster] getName], [$inst getOrient]) stands where $pattern in $orient belongs"
    }
  }
  if { [$inst getOrient] ni {R0 MY} } {
    set orient_ok 0
    puts "      $name is in [$inst getOrient]"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    set status_ok 0
  }
  if { abs([$box yMax] - [$core yMax]) > 0.05 * $dbu } {
    set flush_ok 0
    puts [format "      %s ends %.3f um below the north edge" $name [um [expr { [$core yMax] - [$box yMax] }]]]
  }
  set halo [$inst getHalo]
  if { $halo eq "NULL" || [um [$halo xMin]] < $::env(MACRO_HALO) - 0.001 } {
    set halo_ok 0
    puts "      $name has no halo of $::env(MACRO_HALO) um"
  }
  if { $previous ne "" && [[$previous getBBox] xMax] > [$box xMin] } {
    set overlap_ok 0
  }
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] } {
    set overlap_ok 0
    puts "      $name lies outside the core"
  }
  set previous $inst
}
check $order_ok "macros in data-flow order, facing pairs in MY and R0"
check $orient_ok "no macro turned by 90 degrees or flipped north to south"
check $status_ok "macros fixed"
check $flush_ok "macros flush with the north edge"
check $overlap_ok "macros inside the core and apart"
check $halo_ok "every macro has its halo"

# Keep-outs: rows cut around the macros, and channel blockages
set rows_clear 1
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set pad [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1 }]
    if { [$row_box xMax] > [$box xMin] - $pad && [$row_box xMin] < [$box xMax] + $pad &&
         [$row_box yMax] > [$box yMin] - $pad && [$row_box yMin] < [$box yMax] + $pad } {
      set rows_clear 0
    }
  }
}
check $rows_clear "no row within the halo of a macro"
set soft {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    lappend soft [$blockage getBBox]
  }
}
set guarded 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x [expr { [$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin] }]
  foreach area $soft {
    if { [$area xMin] <= $pin_x + 3 * $dbu && [$area xMax] >= $pin_x - 3 * $dbu &&
         [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
      incr guarded
      break
    }
  }
}
check [expr { $guarded == [llength $macros] }] "$guarded of [llength $macros] macros have a channel blockage along their pin edge"
set lane 0
foreach area $soft {
  if { [$area yMin] == [$core yMin] && [$area getDX] > [$core dx] / 4 } {
    incr lane
  }
}
check [expr { $lane == 1 }] "buffer lane along the south edge"

# Pins by interface and edge
set west_third [expr { [$core xMin] + [$core dx] / 3 }]
set east_third [expr { [$core xMin] + 2 * [$core dx] / 3 }]
set first_macro_x [[[lindex $macros 0] getBBox] xMin]
set sides {
  {sample_* top} {rxmer_* bottom} {result_* right}
  {s_axi_* left} {irq left} {clk_* left} {*_rst_n left} {scan_* left}
}
set misplaced {}
set unplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE" } {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if { $layer > 7 } {
    lappend high_pins $name
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    [list top [expr { [$die yMax] - $y }]] [list bottom [expr { $y - [$die yMin] }]] \
    [list left [expr { $x - [$die xMin] }]] [list right [expr { [$die xMax] - $x }]]]
  set edge [lindex [lsort -real -index 1 $distances] 0 0]
  set wanted ""
  foreach entry $sides {
    if { [string match [lindex $entry 0] $name] } {
      set wanted [lindex $entry 1]
      break
    }
  }
  set ok [expr { $edge eq $wanted }]
  if { [string match sample_* $name] && $x >= $first_macro_x } {
    set ok 0
  }
  if { [string match rxmer_* $name] && $x < $east_third } {
    set ok 0
  }
  if { $edge eq "bottom" && $x < $west_third } {
    set ok 0
  }
  if { !$ok } {
    lappend misplaced "$name ($edge)"
  }
}
check [expr { [llength $unplaced] == 0 }] "every pin placed [lrange $unplaced 0 4]"
check [expr { [llength $misplaced] == 0 }] "pins on their interface's edge, the south edge's west third free [lrange $misplaced 0 4]"

# Routing layers: signals on M1 to M7, supplies on M8 and M9
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
check [expr { $max_level == 7 && $min_level >= 1 }] "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M1 to M7)"
check [expr { [llength $high_pins] == 0 }] "signal pins on M7 or below [lrange $high_pins 0 4]"
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7 } {
      incr high_wires
    }
  }
}
check [expr { $high_wires == 0 }] "$high_wires signal wires above M7"
foreach supply {VDD VSS} {
  set layers {}
  set net [$block findNet $supply]
  if { $net ne "NULL" } {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] } {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  check [expr { [dict exists $layers M8] && [dict exists $layers M9] }] "$supply mesh on M8 and M9 ([lsort [dict keys $layers]])"
}

# Follow a pin back through clock gates and buffers to its input port
proc source_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a net through buffers to the scan inputs and ports it reaches
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|HB)} $master_name] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

# Scan: every flop a scan flop, chains by domain
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [string match SDFH* $master_name] } {
    incr scan_flops
  } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name] } {
    lappend plain [$inst getName]
  }
}
check [expr { [llength $plain] == 0 }] "$scan_flops scan flops, [llength $plain] flops without scan [lrange $plain 0 4]"

set chain_count [expr { $::env(SCAN_CHAINS_CORE) + $::env(SCAN_CHAINS_AXI) }]
set visited [dict create]
set chains_ok 1
for { set index 0 } { $index < $chain_count } { incr index } {
  set wanted [expr { $index < $::env(SCAN_CHAINS_CORE) ? "clk_core" : "clk_axi" }]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
  set length 0
  set domains {}
  set end ""
  while { $net ne "NULL" } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set end "a fork or a dead end after $length flops ([llength $loads] loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if { $kind eq "port" } {
      set end $target
      break
    }
    if { [dict exists $visited [$target getName]] } {
      set end "a loop"
      break
    }
    dict set visited [$target getName] $index
    dict set domains [source_port [$target findITerm CLK]] 1
    incr length
    set net [[$target findITerm QN] getNet]
  }
  set ok [expr { $end eq "scan_out\[$index\]" && [dict keys $domains] eq [list $wanted] }]
  set chains_ok [expr { $chains_ok && $ok }]
  check $ok "scan chain $index: $length flops on [dict keys $domains] (wanted $wanted), ends at $end"
}
check [expr { [dict size $visited] == $scan_flops }] "[dict size $visited] of $scan_flops scan flops on a chain"

# Scan and test enables
set loose 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    set pin [$inst findITerm SE]
    set port scan_en
  } elseif { [string match ICG* $master_name] } {
    set pin [$inst findITerm SE]
    set port scan_mode
  } else {
    continue
  }
  if { [$pin getNet] eq "NULL" || [source_port $pin] ne $port } {
    incr loose
  }
}
check [expr { $loose == 0 }] "$loose scan or test enables not driven from scan_en or scan_mode"

puts "check_floorplan: $failures failures"
if { $failures > 0 } {
  exit 1
}
