# Fill and final database

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
load_stage $::env(FINAL_SOURCE)
set_thread_count $::env(NUM_CORES)

# Fill every row
# Plain fillers only, since decap cells added after routing can break the
# spacing to wires that the router has placed beside them.
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose

# Connect the supplies of every cell
global_connect

# Write the database, DEF and netlist
# Extraction drops the router's patches, so everything is written ahead of it.
save_stage 8_final.odb
deleteRoutingObstructions
write_def $::env(FLOW_BUILD_DIR)/8_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(FLOW_BUILD_DIR)/8_final.v

# Extract and read the parasitics at each corner
# A single read_spef serves only the first corner, so each corner reads its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD_DIR)/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD_DIR)/8_final.spef
}

# Read the SDC on the extracted tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report timing at each corner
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
report_clock_skew -setup
report_clock_skew -hold
