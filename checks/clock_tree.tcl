# Clock tree slew and port-register band at one corner and mode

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

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
puts "clock_tree: constraints $sdc_file"

# Read the clock-path slew limits back from OpenSTA
# The constraints are written out again, so the limits are read as OpenSTA
# holds them, with rise and fall apart for each clock. There is no default.
close [file tempfile written]
write_sdc -digits 4 $written
set channel [open $written]
set sdc_lines [split [read $channel] "\n"]
close $channel
file delete $written
set limits {}
foreach line $sdc_lines {
  if { ![string match "set_max_transition *" $line] || ![string match "*get_clocks*" $line] } {
    continue
  }
  if { ![regexp {^set_max_transition((?: -(?:clock_path|data_path|rise|fall))*) ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} \
         $line -> flags value clock_names] || ![string is double -strict $value] || $value <= 0 } {
    finish "FAIL: cannot read the clock slew limit in '$line'"
  }
  set value [format %g $value]
  if { [string match "*-data_path*" $flags] && ![string match "*-clock_path*" $flags] } {
    continue
  }
  set edges {rise fall}
  if { [string match "*-rise*" $flags] } {
    set edges rise
  } elseif { [string match "*-fall*" $flags] } {
    set edges fall
  }
  foreach clock_name $clock_names {
    foreach edge $edges {
      dict set limits $clock_name $edge $value
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    if { ![dict exists $limits $name $edge] } {
      finish "FAIL: $sdc_file sets no $edge clock-path slew limit on $name (set_max_transition -clock_path)"
    }
  }
  puts [format "clock_tree: %s: clock-path slew limit %s ps rise, %s ps fall" \
          $name [dict get $limits $name rise] [dict get $limits $name fall]]
}

# Free scan_mode for the measurement
# The shift constraints hold scan_mode at 1, and OpenSTA passes no rising
# edge through a clock gate whose SE is a constant 1, which would leave every
# gated branch unclocked. The gates are open in shift, so freeing the pin
# times the tree as it runs. In func it changes nothing on a clock path.
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]

# Walk every clock tree from its source
# Clock gates and every combinational cell (buffers, inverters, muxes) pass
# the clock on. A flop, latch or macro pin that the clock reaches is a sink.
set tree_pins {}
set pin_clocks {}
set pin_kinds {}
set sinks {}
set gates 0
set buffers 0
set others 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pending [lmap source [get_property $clock sources] { list $source "clock port" }]
  set seen {}
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] pin kind
    set pending [lrange $pending 0 end-1]
    set pin_name [get_full_name $pin]
    if { [dict exists $seen $pin_name] } {
      continue
    }
    dict set seen $pin_name 1
    dict set tree_pins $pin_name $pin
    dict set pin_kinds $pin_name $kind
    dict lappend pin_clocks $pin_name $name
    if { [$pin is_top_level_port] } {
      set net [[$pin term] net]
    } else {
      set net [$pin net]
    }
    if { $net eq "NULL" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if { [dict exists $seen $load_name] } {
        continue
      }
      dict set seen $load_name 1
      dict set tree_pins $load_name $load
      dict lappend pin_clocks $load_name $name
      set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
      set master [[sta::sta_to_db_inst [$load instance]] getMaster]
      if { [string match ICG* [get_name $cell]] && [get_property $load lib_pin_name] eq "CLK" } {
        incr gates
        set kinds {"gate CLK" "gate GCLK"}
      } elseif { [$master isBlock] } {
        dict set pin_kinds $load_name "macro clock"
        dict lappend sinks $name $load
        continue
      } elseif { [$master isSequential] } {
        dict set pin_kinds $load_name "register clock"
        dict lappend sinks $name $load
        continue
      } elseif { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
        incr buffers
        set kinds {"buffer input" "buffer output"}
      } else {
        incr others
        set kinds {"logic input" "logic output"}
      }
      dict set pin_kinds $load_name [lindex $kinds 0]
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        lappend pending [list $output [lindex $kinds 1]]
      }
    }
  }
}
puts "clock_tree: [dict size $tree_pins] clock tree pins through $buffers buffer, $gates gate and $others other logic inputs"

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
  set port_pins {}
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
    } else {
      lappend flop_times $late
    }
    if { [dict exists $port_registers $instance] } {
      lappend port_times $late
      lappend port_pins [list [get_full_name $pin] $late]
    }
  }
  if { $unreached > 0 } {
    puts "clock_tree: $name: $unreached clock pins see no rising edge and are left out of the insertion delay"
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

  # Judge the port registers against their own mean
  # The specification holds every register on a port path within 30 ps of
  # the mean over them (Budgets, Clock). The sign-off's clocks check judges
  # the band against 5% of the period, which is wider, so this check holds
  # it to the specification's figure and names the registers outside it.
  if { [llength $port_times] > 0 } {
    lassign [spread $port_times] port_mean port_low port_high
    set band [expr { max($port_high - $port_mean, $port_mean - $port_low) }]
    puts [format "clock_tree: %s: %d port registers, mean %.1f ps, within %.1f ps of it (limit %s ps)" \
            $name [llength $port_times] $port_mean $band $port_target_ps]
    if { $band > $port_target_ps } {
      set outside {}
      foreach entry $port_pins {
        lassign $entry pin_name late
        set offset [expr { $late - $port_mean }]
        if { abs($offset) > $port_target_ps } {
          lappend outside [list $pin_name $late $offset]
        }
      }
      set outside [lsort -real -decreasing -index 2 [lmap entry $outside {
        lassign $entry pin_name late offset
        list $pin_name $late [expr { abs($offset) }] $offset
      }]]
      foreach entry [lrange $outside 0 19] {
        lassign $entry pin_name late size offset
        puts [format "clock_tree: %s: port register outside the band: %s at %.1f ps, %+.1f ps from the mean" \
                $name $pin_name $late $offset]
      }
      if { [llength $outside] > 20 } {
        puts "clock_tree: $name: [expr { [llength $outside] - 20 }] more port registers outside the band"
      }
      lappend failures [format "%s: %d port registers beyond %s ps of their mean at %s (worst %+.1f ps at %s)" \
                          $name [llength $outside] $port_target_ps $corner \
                          [lindex $outside 0 3] [lindex $outside 0 0]]
    }
  } else {
    puts "clock_tree: $name: no register on a port path"
  }
}

# Check the slew at every pin of the trees
# Both edges of the clock must reach every pin, so a pin without an arrival
# has no clock slew to judge and fails.
set over {}
set unclocked {}
set worst {}
set pin_count {}
set over_count {}
set kind_count {}
set kind_worst {}
dict for {name pin} $tree_pins {
  set clocks [dict get $pin_clocks $name]
  set kind [dict get $pin_kinds $name]
  dict incr kind_count $kind
  set pin_over 0
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slew [get_property $pin slew_max_$edge]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e20
         || ![string is double -strict $slew] || $slew <= 0.0 } {
      dict lappend unclocked $name $edge
      continue
    }
    set limit [tcl::mathfunc::min {*}[lmap clock $clocks { dict get $limits $clock $edge }]]
    foreach clock $clocks {
      if { ![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0] } {
        dict set worst $clock [list $slew $name $edge $limit]
      }
    }
    if { ![dict exists $kind_worst $kind] || $slew > [lindex [dict get $kind_worst $kind] 0] } {
      dict set kind_worst $kind [list $slew $name $edge]
    }
    if { $slew > $limit } {
      lappend over [list $name $edge $slew $limit]
      set pin_over 1
    }
  }
  foreach clock $clocks {
    dict incr pin_count $clock
    dict incr over_count $clock $pin_over
  }
}

# Report the worst pin of each clock and every pin over its limit
foreach clock [all_clocks] {
  set clock [get_name $clock]
  if { ![dict exists $worst $clock] } {
    lappend failures "$clock has no clocked tree pin"
    continue
  }
  lassign [dict get $worst $clock] slew name edge limit
  puts [format "clock_tree: %s: %d tree pins, worst slew %.1f ps (%s) at %s, %d pins over the %s ps limit" \
          $clock [dict get $pin_count $clock] $slew $edge $name [dict get $over_count $clock] $limit]
}
foreach kind [lsort [dict keys $kind_count]] {
  if { ![dict exists $kind_worst $kind] } {
    puts [format "clock_tree: %-16s %6d pins, none clocked" $kind [dict get $kind_count $kind]]
    continue
  }
  lassign [dict get $kind_worst $kind] slew name edge
  puts [format "clock_tree: %-16s %6d pins, worst %.1f ps (%s) at %s" \
          $kind [dict get $kind_count $kind] $slew $edge $name]
}
set over [lsort -real -decreasing -index 2 $over]
foreach entry [lrange $over 0 19] {
  lassign $entry name edge slew limit
  puts [format "clock_tree: over: %.1f ps %s at %s (limit %s ps)" $slew $edge $name $limit]
}
if { [llength $over] > 20 } {
  puts "clock_tree: over: [expr { [llength $over] - 20 }] more pin edges"
}
foreach name [lrange [dict keys $unclocked] 0 19] {
  puts "clock_tree: unclocked: no [join [dict get $unclocked $name] { and no }] edge at $name"
}
if { [dict size $unclocked] > 20 } {
  puts "clock_tree: unclocked: [expr { [dict size $unclocked] - 20 }] more pins"
}

# Give the verdict for this corner and mode
set where "$corner, [file tail $sdc_file]"
if { [llength $over] > 0 } {
  set pins [llength [lsort -unique [lmap entry $over { lindex $entry 0 }]]]
  lassign [lindex $over 0] name edge slew limit
  lappend failures [format "%d clock tree pins over the limit at %s (worst %.1f ps %s at %s, limit %s ps)" \
                      $pins $where $slew $edge $name $limit]
}
if { [dict size $unclocked] > 0 } {
  lappend failures "[dict size $unclocked] clock tree pins miss a clock edge at $where"
}
if { [llength $failures] > 0 } {
  finish "FAIL: [join $failures {, }]"
}
puts "clock_tree: every clock tree pin within its limit and every port register within its band at $where"
finish PASS

} message] } {
  finish "FAIL: $message"
}
