# Clock-gate cloning ahead of the clock tree
#
# Synthesis gives each register enable one clock gate, however many
# registers it has: the FFT's pipeline enable gates 4,682 registers spread
# over most of the core. The tree builder then grows a deep subtree behind
# that one gate and delays every other branch to match it. Here each gate
# with more than max_fanout registers is cloned down to the size of a leaf
# cluster: its registers are split by location (recursive bisection), and
# each group gets a copy of the gate in gate_cell, placed at its centre, with
# the same clock, enable and test-enable nets. Each gate then serves as a
# leaf buffer of the one register tree, so gated and free registers sit at
# the same depth.
# The clones compute the same gated clock, so the logic is unchanged; only
# the gated clock net is split.

proc clone_clock_gates { max_fanout gate_cell } {
  set block [ord::get_db_block]
  set cloned 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match ICG* [$master getName]] } {
      continue
    }
    set gclk ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set gclk [$iterm getNet]
      }
    }
    if { $gclk eq "" || $gclk eq "NULL" } {
      continue
    }
    # Registers behind the gate; macros and other gates stay on the original
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set sink_master [[$iterm getInst] getMaster]
      if { [$sink_master isBlock] || [string match ICG* [$sink_master getName]] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set count [llength $sinks]
    if { $count <= $max_fanout } {
      continue
    }
    set groups [bisect_sinks $sinks $max_fanout]
    set cell_master [[ord::get_db] findMaster $gate_cell]
    if { $cell_master eq "NULL" } {
      error "clone_clock_gates: no cell $gate_cell"
    }
    $inst swapMaster $cell_master
    set index 0
    foreach group $groups {
      if { [llength $group] == 0 } {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      set cx [expr {int($sx / [llength $group])}]
      set cy [expr {int($sy / [llength $group])}]
      if { $index == 0 } {
        # The original gate keeps the first cluster and moves to its centre
        set gate $inst
        set net $gclk
      } else {
        set gate [odb::dbInst_create $block $cell_master "[$inst getName]_clone_$index"]
        set net [odb::dbNet_create $block "[$gclk getName]_clone_$index"]
        $net setSigType CLOCK
        foreach iterm [$inst getITerms] {
          set name [[$iterm getMTerm] getName]
          set copy [$gate findITerm $name]
          if { [$iterm isOutputSignal] } {
            $copy connect $net
          } elseif { [$iterm getNet] ne "NULL" } {
            $copy connect [$iterm getNet]
          }
        }
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
      incr index
    }
    puts "Clock gate [$inst getName] ([$master getName]): $count registers in $index clusters"
    incr cloned
  }
  puts "Cloned $cloned clock gates"
  return $cloned
}

# Recursive bisection of sink locations: a group larger than max_fanout is
# split at its median along its longer side. Returns the sinks grouped, each
# group between half of max_fanout and max_fanout.
proc bisect_sinks { sinks max_fanout } {
  if { [llength $sinks] <= $max_fanout } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
    [bisect_sinks [lrange $sorted $half end] $max_fanout]]
}
