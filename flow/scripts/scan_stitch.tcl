# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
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
        break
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

# Sort the scan flops by clock
set domains [dict create clk_core {} clk_axi {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 120 "Scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# Order a group of flops along a serpentine
# The group's box is cut into an even number of strips about two microns
# tall, walked east and west by turns, so a chain starts and ends at its
# west end where the scan ports are.
proc serpentine { insts dbu } {
  set y_min 1e12
  set y_max -1e12
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set strips [expr { max(2, 2 * round(($y_max - $y_min) / (4.0 * $dbu))) }]
  set strip_height [expr { max(1.0, ($y_max - $y_min + 1.0) / $strips) }]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr { min($strips - 1, int(($y - $y_min) / $strip_height)) }]
    set key [expr { $strip % 2 ? -$x : $x }]
    lappend keyed [list $strip $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Cut a domain into chains of equal length by height
proc split_by_height { insts count } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set groups {}
  set total [llength $sorted]
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { $i * $total / $count }]
    set last [expr { ($i + 1) * $total / $count - 1 }]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Find or make a port's net
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 121 "Port $name is missing"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from a chain's last flop
# The port was tied low in the RTL, so its tie cell goes once unloaded.
proc drive_scan_out { block name last } {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set qn [[$last findITerm QN] getNet]
  if { $qn eq "NULL" } {
    set qn [odb::dbNet_create $block "${name}_chain"]
    [$last findITerm QN] connect $qn
  }
  $bterm disconnect
  $bterm connect $qn
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
}

# Stitch chains 0 to 6 on clk_core and chain 7 on clk_axi
set chains [concat \
  [split_by_height [dict get $domains clk_core] $::env(SCAN_CHAINS_CORE)] \
  [split_by_height [dict get $domains clk_axi] $::env(SCAN_CHAINS_AXI)]]
set index 0
foreach group $chains {
  if { [llength $group] == 0 } {
    utl::error FLW 122 "Scan chain $index is empty"
  }
  set ordered [serpentine $group $dbu]
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_scan_out $block "scan_out\[$index\]" [lindex $ordered end]
  puts "Scan chain $index: [llength $ordered] flops"
  incr index
}
