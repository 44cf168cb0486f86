# Synthesis of the patched magnitude unit for the ECO's cones
# The base's synthesis maps every path against the whole period, without
# the wires or the clock trees' offsets, and made the rounding increment
# nine gates in a row that missed setup by 188.7 ps after routing
# (runs/round.rst). The unit is mapped here alone with the base's steps and
# a delay target of ROUND_CONE_DELAY ps, and its cones replace those of the
# whole synthesis. equiv proves the result against the whole synthesis.

yosys -import

set libs $::env(ROUND_CONE_LIBS)
foreach lib $libs {
  read_liberty -lib $lib
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(ROUND_CONE_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# Elaborate the unit
read_slang $::env(ROUND_CONE_RTL) --top pnm_mag
hierarchy -check -top pnm_mag

# Synthesize as the base does
synth -flatten -run :fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top pnm_mag -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
yosys rename -wire
opt -purge
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# Map the logic against the unit's own target
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(ROUND_CONE_CONSTR) -D $::env(ROUND_CONE_DELAY)
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
write_json $::env(ROUND_CONE_JSON)
