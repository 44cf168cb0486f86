# Clock-tree figures, printed after the tree and after each repair

# Registers' arrivals and the spread of those on port paths, per clock and
# corner. Each register's arrival is midway between its early and late
# arrival, as sign-off takes it. Port registers are those that a port's path
# starts or ends at.
proc report_tree_figures {} {
  set block [ord::get_db_block]
  set port_registers {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [get_name $port] ni {scan_en scan_mode} && ![string match scan_in* [get_name $port]] } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_out* [get_name $port]] } {
      lappend outputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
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

  # SRAM clock pins against the core clock's mean
  set core_mean [expr {[mean_clock_arrival clk_core slow]}]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] ni {clk wclk rclk} } {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
      puts [format "SRAM clock %s: arrival slow %.1f (mean %+.1f) fast %.1f ps, slew %.1f ps" [get_full_name $pin] \
        [expr {[dict get $arrival slow] * 1e12}] [expr {[dict get $arrival slow] * 1e12 - $core_mean}] \
        [expr {[dict get $arrival fast] * 1e12}] [get_property $pin slew_max_rise]]
    }
  }

  # Slew at the registers' clock pins, at the slow corner (sign-off judges
  # it at the typical one, which this session does not load)
  set worst 0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if { $slew > 60 } {
      incr over
    }
  }
  puts [format "Register clock-pin slew at slow: worst %.1f ps at %s, %d pins over 60 ps" $worst $worst_pin $over]
}

# Worst slack of each check at each corner, and the failing endpoints
proc report_slack_figures {} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set slacks {}
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        lappend slacks [get_property $path slack]
        incr failing
      }
      if { $failing == 0 } {
        # The worst path of each group, since the first group's alone may not be the worst
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
          lappend slacks [get_property $path slack]
        }
      }
      puts [format "Worst %s slack %s: %.1f ps, %d failing endpoints" $check $corner [tcl::mathfunc::min {*}$slacks] $failing]
    }
  }
}
