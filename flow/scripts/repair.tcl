# Timing repair after global placement

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 4_1_place_gp.odb $::env(SDC_FILE)
source $::env(FASTROUTE_TCL)

# Time the test controls free
# The same choice as in placement, so that the scan enable's tree is built.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Estimate wires from placement
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup
# The slow corner binds setup, and hold waits for the clock tree.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report at the slow corner
report_design_area
foreach clock {clk_core clk_axi} {
  set path [lindex [find_timing_paths -path_delay max -path_group $clock -corner slow] 0]
  puts "Worst setup slack $clock: [get_property $path slack]"
  report_checks -path_delay max -path_group $clock -corner slow -fields {slew cap fanout} -digits 1
}
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end

# Connect the new cells' supplies
global_connect

save_stage 4_place.odb
