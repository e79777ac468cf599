name,figure,value
obelisk_ofm,bench_block_cycles,274
obelisk_ofm,bench_steady_from_ns,422334
obelisk_ofm,bench_steady_to_ns,7.82702e+06
obelisk_ofm,cell_area_um2,943288
obelisk_ofm,core_area_um2,5.02489e+06
obelisk_ofm,die_area_um2,5.12452e+06
obelisk_ofm,excepted_endpoints,248
obelisk_ofm,exceptions,15
obelisk_ofm,hold_slack_ns,0.017441
obelisk_ofm,max_delays_ns,48.5106
obelisk_ofm,period_ns,8.5106
obelisk_ofm,power_mw,80.2389
obelisk_ofm,setup_slack_ns,1.07607
obelisk_ofm,synth_cells,42612
obelisk_ofm,timed_endpoints,36908
obelisk_ofm,wire_length_um,4.04016e+06
obelisk_ofm_eco,bench_block_cycles,274
obelisk_ofm_eco,bench_steady_from_ns,422334
obelisk_ofm_eco,bench_steady_to_ns,7.82702e+06
obelisk_ofm_eco,cell_area_um2,943288
obelisk_ofm_eco,core_area_um2,5.02489e+06
obelisk_ofm_eco,die_area_um2,5.12452e+06
obelisk_ofm_eco,eco_cells_added_or_moved,0
obelisk_ofm_eco,excepted_endpoints,248
obelisk_ofm_eco,exceptions,15
obelisk_ofm_eco,hold_slack_ns,0.017441
obelisk_ofm_eco,max_delays_ns,48.5106
obelisk_ofm_eco,period_ns,8.5106
obelisk_ofm_eco,power_mw,80.2392
obelisk_ofm_eco,setup_slack_ns,1.07678
obelisk_ofm_eco,synth_cells,42612
obelisk_ofm_eco,timed_endpoints,36908
obelisk_ofm_eco,wire_length_um,4.04934e+06
