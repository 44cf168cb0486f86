name,figure,value
pnm,bench_rxmer_cycles,2
pnm,bench_spectrum_cycles,4096
pnm,cell_area_um2,12520.7
pnm,core_area_um2,48903.2
pnm,die_area_um2,52971.5
pnm,excepted_endpoints,0
pnm,exceptions,4
pnm,hold_slack_ns,0.00532
pnm,period_ns,0.941
pnm,power_mw,120.635
pnm,setup_slack_ns,0.010984
pnm,synth_cells,79645
pnm,timed_endpoints,55150
pnm,wire_length_um,441248
pnm_eco,bench_rxmer_cycles,2
pnm_eco,bench_spectrum_cycles,4096
pnm_eco,cell_area_um2,12607.2
pnm_eco,core_area_um2,48903.2
pnm_eco,die_area_um2,52971.5
pnm_eco,eco_changed_cells,743
pnm_eco,excepted_endpoints,0
pnm_eco,exceptions,4
pnm_eco,hold_slack_ns,0.005312
pnm_eco,period_ns,0.941
pnm_eco,power_mw,120.722
pnm_eco,setup_slack_ns,0.010981
pnm_eco,synth_cells,79645
pnm_eco,timed_endpoints,55150
pnm_eco,wire_length_um,486954
pnm_eco_round,bench_rxmer_cycles,2
pnm_eco_round,bench_spectrum_cycles,4096
pnm_eco_round,cell_area_um2,12623.6
pnm_eco_round,core_area_um2,48903.2
pnm_eco_round,die_area_um2,52971.5
pnm_eco_round,eco_changed_cells,359
pnm_eco_round,excepted_endpoints,0
pnm_eco_round,exceptions,4
pnm_eco_round,hold_slack_ns,0.005301
pnm_eco_round,period_ns,0.941
pnm_eco_round,power_mw,120.752
pnm_eco_round,round_changed_cells,584
pnm_eco_round,setup_slack_ns,0.010981
pnm_eco_round,synth_cells,79501
pnm_eco_round,timed_endpoints,55166
pnm_eco_round,wire_length_um,489236
pnm_round,bench_rxmer_cycles,2
pnm_round,bench_spectrum_cycles,4096
pnm_round,cell_area_um2,12537
pnm_round,core_area_um2,48903.2
pnm_round,die_area_um2,52971.5
pnm_round,excepted_endpoints,0
pnm_round,exceptions,4
pnm_round,hold_slack_ns,0.005388
pnm_round,period_ns,0.941
pnm_round,power_mw,120.665
pnm_round,round_changed_cells,584
pnm_round,setup_slack_ns,0.010974
pnm_round,synth_cells,79501
pnm_round,timed_endpoints,55166
pnm_round,wire_length_um,443553
