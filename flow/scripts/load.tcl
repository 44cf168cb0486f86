# Stage database loading

source $::env(SCRIPTS_DIR)/util.tcl

# Read the libraries of every corner, then a stage's database and its SDC
proc load_stage { odb_name {sdc_file ""} } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(FLOW_BUILD_DIR)/$odb_name
  if { $sdc_file ne "" } {
    read_sdc $sdc_file
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Write a stage's database
proc save_stage { odb_name } {
  write_db $::env(FLOW_BUILD_DIR)/$odb_name
  puts "Saved $::env(FLOW_BUILD_DIR)/$odb_name"
}
