# Clock tree figures at one corner

proc finish { verdict } {
  puts "CHECK clock_tree $verdict"
  exit [expr { $verdict eq "PASS" ? 0 : 1 }]
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Sum up a list of times
proc spread { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set mean [expr { $sum / [llength $values] }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $mean $low $high]
}

# Fail on any Tcl error, so that a crash never reads as a pass
if { [catch {

# Read the settings
set corner [setting CLOCK_TREE_CORNER typical]
set corner_tags { slow SS typical TT fast FF }
if { ![dict exists $corner_tags $corner] } {
  finish "FAIL: CLOCK_TREE_CORNER is $corner, not slow, typical or fast"
}
set tag [dict get $corner_tags $corner]
set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set sdc_file [setting CLOCK_TREE_SDC [file join $root flow pnm_func.sdc]]
set rc_file [setting CLOCK_TREE_RC $flow_home/platforms/asap7/setRC.tcl]
set spef_file [setting CLOCK_TREE_SPEF ""]
set port_target_ps [setting CLOCK_TREE_PORT_TARGET_PS 30]
set skip_ports [setting CLOCK_TREE_SKIP_PORTS "scan_*"]
foreach file [list $sdc_file $rc_file] {
  if { ![file exists $file] } {
    finish "FAIL: $file is missing"
  }
}

# Read the corner's Liberty, standard cells of every Vt and the macros
# The macros have a typical view only, so it serves every corner.
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach file [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${tag}_nldm_*.lib*]] {
  if { [regexp {_(LVT|SLVT|RVT)_} $file] && ![string match *FAKE* $file] && ![string match *250407* $file] } {
    lappend libraries $file
  }
}
set libraries [concat $libraries [lsort [glob -nocomplain $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]]]
if { [llength $libraries] < 15 } {
  finish "FAIL: only [llength $libraries] Liberty files found for $corner in $lib_dir"
}
foreach file $libraries {
  read_liberty $file
}
puts "clock_tree: corner $corner, [llength $libraries] Liberty files"

# Read the database after the Liberty
if { [ord::get_db_block] ne "NULL" } {
  finish "FAIL: give the database in CLOCK_TREE_DB, since openroad -db reads it ahead of the Liberty"
}
set db_file [setting CLOCK_TREE_DB ""]
if { $db_file eq "" || ![file exists $db_file] } {
  finish "FAIL: no database (set CLOCK_TREE_DB to an existing file)"
}
read_db $db_file
set block [ord::get_db_block]
puts "clock_tree: block [$block getName] from $db_file"

# Stop on a cell without timing
set untimed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller] } {
    continue
  }
  if { ![info exists timed([$master getName])] } {
    set timed([$master getName]) [llength [get_lib_cells -quiet */[$master getName]]]
  }
  if { $timed([$master getName]) == 0 } {
    lappend untimed [$master getName]
  }
}
if { [llength $untimed] > 0 } {
  finish "FAIL: [llength $untimed] instances have no Liberty cell ([lsort -unique $untimed])"
}

# Record a clock-path slew limit that the SDC sets
set ::sdc_clock_slew {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  if { "-clock_path" in $args } {
    lappend ::sdc_clock_slew [lindex [lsearch -inline -all -not -glob $args -*] 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "clock_tree: constraints $sdc_file"
set limit_ps [setting CLOCK_TREE_SLEW_PS ""]
if { $limit_ps eq "" && [llength $::sdc_clock_slew] > 0 } {
  set limit_ps [tcl::mathfunc::min {*}$::sdc_clock_slew]
  puts "clock_tree: clock slew limit $limit_ps ps from the constraints"
} elseif { $limit_ps ne "" } {
  puts "clock_tree: clock slew limit $limit_ps ps"
} else {
  finish "FAIL: no clock slew limit (the constraints set none, so give CLOCK_TREE_SLEW_PS)"
}

# Walk every clock tree from its source
# Buffers, inverters and clock gates pass the clock on, and every other
# cell is a sink. A register clock pin is a sink on a flop or a macro.
set tree_pins {}
set sinks {}
set gates 0
set buffers 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pending [get_property $clock sources]
  set seen {}
  while { [llength $pending] > 0 } {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set pin_name [get_full_name $pin]
    if { [dict exists $seen $pin_name] } {
      continue
    }
    dict set seen $pin_name 1
    dict set tree_pins $pin_name $pin
    if { [$pin is_top_level_port] } {
      set net [[$pin term] net]
    } else {
      set net [$pin net]
    }
    if { $net ne "NULL" } {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set tree_pins [get_full_name $load] $load
        set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
        set cell_name [get_name $cell]
        if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
          incr buffers
        } elseif { [string match ICG* $cell_name] && [get_property $load lib_pin_name] eq "CLK" } {
          incr gates
        } else {
          dict lappend sinks $name $load
          continue
        }
        lappend pending {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    }
  }
}
puts "clock_tree: [dict size $tree_pins] clock tree pins through $buffers buffer and $gates gate inputs"

# Estimate or read the parasitics
source $rc_file
if { $spef_file ne "" } {
  read_spef $spef_file
  puts "clock_tree: parasitics from $spef_file"
} else {
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement"
}

# Swap every tree buffer to the weakest one in memory
# This is the fault that shows the check failing. The database file is
# never written.
if { [setting CLOCK_TREE_FAULT 0] } {
  set swapped 0
  dict for {name pin} $tree_pins {
    if { [$pin is_top_level_port] } {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    if { [$cell is_buffer] && [$pin is_driver] } {
      set inst [sta::sta_to_db_inst [$pin instance]]
      regsub {^[A-Z0-9a-z]+_} [[$inst getMaster] getName] HB1xp67_ weak_name
      set weak [[ord::get_db] findMaster $weak_name]
      if { $weak ne "NULL" && [$inst swapMaster $weak] } {
        incr swapped
      }
    }
  }
  if { $swapped == 0 } {
    finish "FAIL: the fault found no clock buffer to swap"
  }
  estimate_parasitics -placement
  puts "clock_tree: fault, $swapped clock buffers swapped to HB1xp67 in memory"
}

# Time the design once before tracing through it
report_worst_slack -max

# Find the registers on port paths
set port_registers {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  if { ![dict exists $sinks [get_name $clock]] } {
    finish "FAIL: clock [get_name $clock] reaches no sink"
  }
}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set skip [expr { $port_name in $clock_ports }]
  foreach pattern $skip_ports {
    if { [string match $pattern $port_name] } {
      set skip 1
    }
  }
  if { $skip } {
    continue
  }
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    continue
  }
  if { $direction eq "input" } {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    if { ![$end is_top_level_port] } {
      dict set port_registers [get_full_name [$end instance]] 1
    }
  }
}

# Report the insertion delay and skew of each clock
set failures {}
dict for {name pins} $sinks {
  set flop_times {}
  set macro_times {}
  set port_times {}
  set other_sinks 0
  set unreached 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $late] || abs($late) > 1e20 } {
      incr unreached
      continue
    }
    set instance [get_full_name [$pin instance]]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if { [$master isBlock] } {
      lappend macro_times $late
    } elseif { [$master isSequential] } {
      lappend flop_times $late
    } else {
      incr other_sinks
      continue
    }
    if { [dict exists $port_registers $instance] } {
      lappend port_times $late
    }
  }
  if { $unreached > 0 } {
    puts "clock_tree: $name: $unreached clock pins see no rising edge in this mode and are left out"
  }
  if { $other_sinks > 0 } {
    puts "clock_tree: $name: $other_sinks clock pins on cells that are neither buffers, gates nor registers"
  }
  if { [llength $flop_times] == 0 } {
    lappend failures "$name reaches no register"
    continue
  }
  lassign [spread $flop_times] mean low high
  puts [format "clock_tree: %s: %d register clock pins, insertion mean %.1f min %.1f max %.1f ps, skew %.1f ps" \
          $name [llength $flop_times] $mean $low $high [expr { $high - $low }]]
  if { [llength $macro_times] > 0 } {
    lassign [spread $macro_times] macro_mean macro_low macro_high
    puts [format "clock_tree: %s: %d macro clock pins, insertion mean %.1f min %.1f max %.1f ps" \
            $name [llength $macro_times] $macro_mean $macro_low $macro_high]
  }

  # Report the port registers against their own mean
  # Sign-off judges this band at every corner, so it is shown here only
  # for reference while the tree is built.
  if { [llength $port_times] > 0 } {
    lassign [spread $port_times] port_mean port_low port_high
    set band [expr { max($port_high - $port_mean, $port_mean - $port_low) }]
    puts [format "clock_tree: %s: %d port registers, mean %.1f ps, within %.1f ps of it (target %s ps)" \
            $name [llength $port_times] $port_mean $band $port_target_ps]
  } else {
    puts "clock_tree: $name: no register on a port path"
  }
}

# Check the slew at every pin of the trees
# A pin that no clock edge reaches in this mode (behind a clock gate held
# open by case analysis, which OpenSTA treats as constant) has no slew to
# judge, so it is counted and left out.
set over {}
set worst 0.0
set worst_pin ""
set unclocked 0
dict for {name pin} $tree_pins {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { (![string is double -strict $rise] || abs($rise) > 1e20)
       && (![string is double -strict $fall] || abs($fall) > 1e20) } {
    incr unclocked
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew > $worst } {
    set worst $slew
    set worst_pin $name
  }
  if { $slew > $limit_ps } {
    lappend over [list $name $slew]
  }
}
set judged [expr { [dict size $tree_pins] - $unclocked }]
if { $unclocked > 0 } {
  puts "clock_tree: $unclocked clock tree pins see no clock edge in this mode and are left out"
}
if { $judged < 2 } {
  finish "FAIL: only $judged clock tree pins see a clock edge"
}
puts [format "clock_tree: worst clock slew %.1f ps at %s of %d pins, limit %s ps" $worst $worst_pin $judged $limit_ps]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
  puts [format "clock_tree: slew %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
}
if { [llength $over] > 0 } {
  lappend failures [format "%d clock tree pins over %s ps at %s (worst %.1f ps at %s)" \
                      [llength $over] $limit_ps $corner $worst $worst_pin]
}
if { [llength $failures] > 0 } {
  finish "FAIL: [join $failures {, }]"
}
finish PASS

} message] } {
  finish "FAIL: $message"
}
