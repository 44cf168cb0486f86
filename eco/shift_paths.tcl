# Paths from the SCALE register's MAG_SHIFT field to the magnitude unit

source $::env(FLOW_SCRIPTS_DIR)/load.tcl
load_stage 8_final.odb
read_spef $::env(SHIFT_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_PATHS_SDC)

# Report the paths from cfg_mag_shift into the magnitude unit
# In pnm and pnm_eco they end at mag_power, in the rounded revisions at the
# core-clock copies of the setting.
set starts [get_cells u_ctrl.cfg_mag_shift*]
if { [llength $starts] != 4 } {
  error "expected 4 cfg_mag_shift flops, found [llength $starts]"
}
sta::redirect_file_begin $::env(SHIFT_PATHS_REPORT)
puts "Paths from cfg_mag_shift, $::env(SHIFT_PATHS_DESIGN), SS, functional mode"
puts "Parasitics: $::env(SHIFT_PATHS_SPEF)"
set unit [get_cells *u_mag.*]
report_checks -path_delay max -from $starts -to $unit -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -from $starts -to $unit -fields {slew cap fanout} -digits 1

# Report the worst paths into mag_power from any start
puts "Paths into mag_power"
report_checks -path_delay max -to [get_cells *u_mag.mag_power*] -group_path_count 8 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -to [get_cells *u_mag.mag_power*] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to [get_cells *u_mag.mag_power*] -digits 1
sta::redirect_file_end
puts "Wrote $::env(SHIFT_PATHS_REPORT)"
