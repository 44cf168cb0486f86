# Timing repair after the clock tree

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS_DIR)/tree_report.tcl

# Read the SDC for the built tree
# Port delays count from the registers' mean arrival, so repair sees the
# budgets that sign-off judges.
set ::clock_tree_built 1
load_stage 5_1_cts.odb
source $::env(FASTROUTE_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set_dont_use $::env(PLACE_DONT_USE)

report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup in the functional mode
# The SDC holds the test controls low here. Freed, they would put the scan
# enable's fanout on a 941 ps path that only shifts at 5 ns.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose

# Repair hold
# Shift paths first, at their scan inputs only, then the functional paths
# with the test controls held low. The hold cells (HB1 to HB4), which the
# platform bars with every *xp* cell, give more delay for their area than a
# chain of buffers. The fast corner binds, and the margin covers the step
# from placement to extracted parasitics.
source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_scan_hold [file join [file dirname $::env(SDC_FILE)] pnm_shift.sdc] $::env(SDC_FILE) $::env(CTS_HOLD_MARGIN)

# Allow for the AXI tree's late arrival on the routed layout
# The two trees are balanced on placement parasitics, and extraction speeds
# the larger core tree more than the AXI tree: on the clean rebuild of this
# tree (route 4) clk_axi's registers arrived 12.0 ps after clk_core's mean
# as estimated here and 38.6 ps after it extracted at SS (-16.0 and +3.1 ps
# at FF), so a path from clk_core to clk_axi lost 26.6 ps of hold at SS and
# 19.1 ps at FF on top of what the margin covers. For this repair only, such
# paths carry that step as extra hold uncertainty; the paths from clk_axi to
# clk_core gain it and keep the common margin. It is taken off after the
# repair, so reports and later stages time the sign-off constraints.
set cross_clock_step 27
set sdc_text [read [set sdc_channel [open $::env(SDC_FILE)]]]
close $sdc_channel
if { ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $sdc_text -> hold_uncertainty] } {
  error "No hold uncertainty for all clocks in $::env(SDC_FILE)"
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $cross_clock_step}] \
  -from [get_clocks clk_core] -to [get_clocks clk_axi]
puts "Hold uncertainty from clk_core to clk_axi for the repair: [expr {$hold_uncertainty + $cross_clock_step}] ps"
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
unset_clock_uncertainty -hold -from [get_clocks clk_core] -to [get_clocks clk_axi]

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and timing
report_tree_figures
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_slack_figures
report_tns
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1

# Connect the new cells' supplies
global_connect

save_stage 5_cts.odb
