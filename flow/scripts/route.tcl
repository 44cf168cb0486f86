# Global and detailed routing

source $::env(FLOW_SCRIPTS_DIR)/load.tcl

# Route globally and repair
if { $::env(ROUTE_STEP) eq "global" } {
  load_stage 5_cts.odb
  source $::env(FASTROUTE_TCL)
  set_thread_count $::env(NUM_CORES)

  # Read the SDC on the estimated tree
  # Port delays count from the registers' mean arrival, which needs the
  # clock wires' parasitics first.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  set_dont_use $::env(PLACE_DONT_USE)

  # Reserve lower-layer tracks
  # Pin access crowds M2 and M3 around the dense channels, so global routing
  # leaves more room there. The upper layers carry the long buses over the
  # macros and keep most of their tracks.
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
  set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
  set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)
  set_routing_layers -signal M2-M7 -clock M4-M7

  # Route globally
  pin_access
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/6_groute_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # Repair on global-route parasitics
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose

  # Leave hold to the tree's repair
  # Hold repair on global-route parasitics reroutes every net it touches and
  # placed about 50 buffers a minute here, against thousands a minute on
  # placement parasitics after the tree.
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/6_groute_congestion_repair.rpt

  # Repair antennas
  if { [check_antennas] } {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_groute_antennas.rpt

  # Report at global route
  estimate_parasitics -global_routing
  report_design_area
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set slacks {}
      foreach path [find_timing_paths -path_delay $delay -corner $corner] {
        lappend slacks [get_property $path slack]
      }
      puts [format "Worst %s slack %s: %.1f ps" $check $corner [tcl::mathfunc::min {*}$slacks]]
    }
  }
  report_tns
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1

  global_connect
  save_stage 6_groute.odb
}

# Route in detail
if { $::env(ROUTE_STEP) eq "detailed" } {
  load_stage 6_groute.odb
  source $::env(FASTROUTE_TCL)
  set_thread_count $::env(NUM_CORES)
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)

  # Hold detailed routing until global route is good enough
  # Detailed routing takes most of the run, so a database that misses setup
  # by more than the later gain from extraction stops here.
  set worst_setup [sta::worst_slack_cmd max]
  if { [sta::time_sta_ui $worst_setup] < $::env(DETAILED_ROUTE_MIN_SLACK) } {
    error "Setup slack [sta::time_sta_ui $worst_setup] ps at global route is below $::env(DETAILED_ROUTE_MIN_SLACK) ps"
  }

  # Route in detail up to M7
  # The layers come from the platform's routing settings (M2 to M7, with
  # pin access on M1). M8 and M9 carry only the power mesh.
  detailed_route -output_drc $::env(REPORTS_DIR)/7_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/7_route_antennas.rpt
  if { ![design_is_routed] } {
    error "Design has unrouted nets"
  }
  report_design_area

  save_stage 7_route.odb
}
