# Timing ECO on the routed database

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS_DIR)/tree_report.tcl
load_stage 7_route.odb
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(PLACE_DONT_USE)

# Extract the routed layout at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD_DIR)/7_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD_DIR)/7_eco_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_slack_figures

# Repair on extracted parasitics
# Setup first, in the functional mode. Shift paths are then mended at their
# scan inputs, and the functional paths with the test controls held low,
# with the hold cells that the platform bars with every *xp* cell.
source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_scan_hold [file join [file dirname $::env(SDC_FILE)] pnm_shift.sdc] $::env(SDC_FILE) $::env(ECO_HOLD_MARGIN) 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  error "Design has unrouted nets after the ECO"
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.rpt
global_connect

# Report on the patched layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD_DIR)/7_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD_DIR)/7_eco_after.spef
}
read_sdc $::env(SDC_FILE)
report_design_area
report_slack_figures
report_tree_figures
report_tns

save_stage 7_eco.odb
