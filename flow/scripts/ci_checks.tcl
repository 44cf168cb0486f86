# Placed design checks for continuous integration

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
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

# Refuse object queries that match nothing
# OpenSTA only warns when a name in the SDC matches nothing, and a pattern
# in a list that matches nothing is not even warned about, so each pattern
# is looked up on its own.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::ci_$command
  proc $command { args } [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for { set i 0 } { $i < [llength $args] } { incr i } {
      set word [lindex $args $i]
      if { $word in {-filter -of_objects -hsc} } {
        lappend options $word [lindex $args [incr i]]
      } elseif { [string match -* $word] } {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if { [llength [::ci_COMMAND -quiet {*}$options $pattern]] == 0 } {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [::ci_COMMAND {*}$args]
  }]
}

# Read the placed design and the mode's constraints
set sdc_file $::env(CI_SDC)
load_stage $::env(CI_ODB) $sdc_file
set block [ord::get_db_block]
puts "Checking $::env(CI_ODB) against [file tail $sdc_file]"
check [expr { [llength $unmatched] == 0 }] "every SDC query matches something [lrange $unmatched 0 4]"

# Constrained endpoints, clocks and delays
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode scan_mode is freed for this check, or every gated register
# would read as unclocked. Sign-off times them with the case analysis.
foreach port [expr { [info exists ::env(CI_FREE_PORTS)] ? $::env(CI_FREE_PORTS) : "" }] {
  unset_case_analysis [get_ports $port]
}
check [check_setup -verbose] "check_setup finds no unconstrained endpoint, unclocked register, missing delay or loop"

# Legal macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ni {R0 MY} ||
       [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
         [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check [expr { [llength $macros] == 14 && [llength $illegal] == 0 }] "[llength $macros] macros fixed, in R0 or MY, inside the core and apart [lrange $illegal 0 3]"

# Connected supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $wanted } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr { [llength $loose] == 0 }] "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 4]"
foreach net {VDD VSS} {
  check [expr { ![catch { check_power_grid -net $net -floorplanning }] }] "$net grid reaches every macro and tap"
}

puts "ci_checks: $failures failures"
if { $failures > 0 } {
  exit 1
}
