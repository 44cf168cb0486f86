name,figure,value
pnm,bench_rxmer_cycles,2
pnm,bench_spectrum_cycles,4096
pnm,cell_area_um2,12485.8
pnm,core_area_um2,48810.6
pnm,die_area_um2,53196.3
pnm,excepted_endpoints,0
pnm,exceptions,4
pnm,hold_slack_ns,0.005206
pnm,period_ns,0.941
pnm,power_mw,120.627
pnm,setup_slack_ns,0.002873
pnm,synth_cells,79057
pnm,timed_endpoints,55108
pnm,wire_length_um,437782
