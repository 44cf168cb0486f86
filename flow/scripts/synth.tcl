# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# Elaborate and flatten
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep every macro
# Yosys removes a black box whose outputs are all unread, and a missing SRAM
# would only show at the floorplan.
setattr -set keep 1 t:fakeram* t:fakeregfile*

# Synthesize to generic gates with fast carry chains
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop what has no gates
chformal -remove
delete t:\$print

# Name cells after their registers
yosys rename -wire
opt -purge

# Gate register enables
# Each group of flops that shares an enable gets one ICG. Its test enable is
# tied low here and joined to scan_mode when the scan flops are put in.
set clock_gate [lindex $::env(CLOCK_GATE_CELL) 0]
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map latches and flops
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
