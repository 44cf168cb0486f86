# Buffer trees for the test controls and the large clock-gate enables

# Rebuild the fanout of a test control as a tree by location
# Both modes hold scan_en and scan_mode constant, so no repair sees their
# slew and none may be left to build their trees. The old buffers go, the
# loads are split by recursive bisection into groups of at most max_fanout,
# each group gets a leaf buffer at its centre, and the leaves are grouped the
# same way until one root buffer is left, which the port drives.
proc build_control_tree { port leaf_cell upper_cell max_fanout } {
  set block [ord::get_db_block]
  build_net_tree [[$block findBTerm $port] getNet] $port $leaf_cell $upper_cell $max_fanout
}

# Rebuild the fanout of a net, behind its buffers, as a tree by location
# The root buffer is driven from root_net, whose driver stays. A net with
# no more than min_loads loads is left as it is.
proc build_net_tree { root_net name leaf_cell upper_cell max_fanout {min_loads 0} } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Collect the loads behind the old buffers
  set loads {}
  set old_buffers {}
  set old_nets {}
  set pending [list $root_net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend old_buffers $inst
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
            lappend old_nets [$output getNet]
          }
        }
        continue
      }
      lassign [$inst getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }

  if { [llength $loads] <= $min_loads } {
    return 0
  }

  # Remove the old buffers
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach inst $old_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # Build the levels from the loads up
  set level 0
  set added 0
  set sinks $loads
  set cell $leaf_cell
  while { 1 } {
    set groups [bisect_sinks $sinks $max_fanout]
    set master [$db findMaster $cell]
    set next {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$index]
      set net [odb::dbNet_create $block ${name}_tree_net_${level}_$index]
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm connect $net
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      $buffer setLocation [expr {int($sx / [llength $group])}] [expr {int($sy / [llength $group])}]
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $net
        } elseif { [$iterm isInputSignal] } {
          lappend next [list $iterm {*}[$buffer getLocation]]
        }
      }
      incr index
      incr added
    }
    puts "Control $name level $level: $index buffers of $cell"
    set sinks $next
    set cell $upper_cell
    incr level
    if { [llength $sinks] == 1 } {
      break
    }
  }

  # Drive the root from the root net
  [lindex $sinks 0 0] connect $root_net
  puts "Control $name: [llength $loads] loads, [llength $old_buffers] old buffers removed, $added buffers in $level levels"
  return 1
}

# Rebuild the enable of each cloned clock gate as a tree
# The clones of a large gate share one enable net across the region of its
# registers. The placement's repair strings that net as a chain of wire
# buffers, and the FFT's pipeline enable then reached its gates some 870 ps
# after the launch at SS, against gates clocked ahead of the registers. The
# enable is traced back through its buffers to the logic that drives it, and
# everything behind those buffers gets a tree from there.
proc build_enable_trees { leaf_cell upper_cell max_fanout } {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if { ![string match *_clone_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm ENA] getNet]
    while { 1 } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
    }
    if { [lsearch -exact $roots $net] < 0 } {
      lappend roots $net
    }
  }
  set built 0
  foreach net $roots {
    incr built [build_net_tree $net enable_$built $leaf_cell $upper_cell $max_fanout $max_fanout]
  }
  puts "Enable trees: $built of [llength $roots] cloned gates' enable nets rebuilt"
}
