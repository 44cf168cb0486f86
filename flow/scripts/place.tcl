# Global placement

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 3_pdn.odb $::env(SDC_FILE)
source $::env(FASTROUTE_TCL)

# Time the test controls free
# With scan_en and scan_mode left to toggle, the shift paths and the scan
# enable's fanout are repaired in the same passes as the functional paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Start from unbuffered logic
set_dont_use $::env(PLACE_DONT_USE)
remove_buffers
buffer_ports

# Place
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS_DIR)/scan_stitch.tcl

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Connect the new cells' supplies
global_connect

save_stage 4_1_place_gp.odb
