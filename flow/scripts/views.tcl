# Hand-off views

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 8_final.odb
set views $::env(VIEWS_DIR)

# Extract the parasitics
# They are read ahead of the SDC, so that its port delays count from the
# registers' mean arrival on the routed tree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/pnm.spef
read_spef $views/pnm.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write one corner's timing model and parasitics
if { [info exists ::env(VIEW_CORNER)] } {
  set corner $::env(VIEW_CORNER)
  file rename -force $views/pnm.spef $views/pnm_$corner.spef
  write_timing_model -library_name pnm_$corner -cell_name pnm $views/pnm_$corner.lib
  puts "Wrote $views/pnm_$corner.lib and $views/pnm_$corner.spef"
  if { $corner eq "slow" } {
    write_abstract_lef $views/pnm.lef
    puts "Wrote $views/pnm.lef"
  }
}

# Write one mode's constraints as resolved on the routed tree
if { [info exists ::env(VIEW_MODE)] } {
  file delete $views/pnm.spef
  write_sdc $views/pnm_$::env(VIEW_MODE).sdc
  puts "Wrote $views/pnm_$::env(VIEW_MODE).sdc"
}
