name,figure,value
obelisk_ofm,bench_block_cycles,274
obelisk_ofm,bench_steady_from_ns,422334
obelisk_ofm,bench_steady_to_ns,7.82702e+06
obelisk_ofm,cell_area_um2,895129
obelisk_ofm,core_area_um2,4.87951e+06
obelisk_ofm,die_area_um2,4.9777e+06
obelisk_ofm,excepted_endpoints,252
obelisk_ofm,exceptions,15
obelisk_ofm,hold_slack_ns,0.03509
obelisk_ofm,max_delays_ns,48.5106
obelisk_ofm,period_ns,8.5106
obelisk_ofm,power_mw,60.3999
obelisk_ofm,setup_slack_ns,1.16422
obelisk_ofm,synth_cells,33485
obelisk_ofm,timed_endpoints,38532
obelisk_ofm,wire_length_um,3.77921e+06
obelisk_ofm_135,bench_block_cycles,274
obelisk_ofm_135,bench_steady_from_ns,422334
obelisk_ofm_135,bench_steady_to_ns,7.82702e+06
obelisk_ofm_135,cell_area_um2,900220
obelisk_ofm_135,core_area_um2,4.87951e+06
obelisk_ofm_135,die_area_um2,4.9777e+06
obelisk_ofm_135,excepted_endpoints,256
obelisk_ofm_135,exceptions,15
obelisk_ofm_135,hold_slack_ns,0.063027
obelisk_ofm_135,max_delays_ns,47.4074
obelisk_ofm_135,period_ns,7.4074
obelisk_ofm_135,power_mw,68.5669
obelisk_ofm_135,setup_slack_ns,0.205748
obelisk_ofm_135,synth_cells,33578
obelisk_ofm_135,timed_endpoints,38524
obelisk_ofm_135,wire_length_um,3.81989e+06
obelisk_ofm_eco,bench_block_cycles,274
obelisk_ofm_eco,bench_steady_from_ns,422334
obelisk_ofm_eco,bench_steady_to_ns,7.82702e+06
obelisk_ofm_eco,cell_area_um2,895134
obelisk_ofm_eco,core_area_um2,4.87951e+06
obelisk_ofm_eco,die_area_um2,4.9777e+06
obelisk_ofm_eco,eco_cells_added_or_moved,0
obelisk_ofm_eco,excepted_endpoints,252
obelisk_ofm_eco,exceptions,15
obelisk_ofm_eco,hold_slack_ns,0.03509
obelisk_ofm_eco,max_delays_ns,48.5106
obelisk_ofm_eco,period_ns,8.5106
obelisk_ofm_eco,power_mw,60.4003
obelisk_ofm_eco,setup_slack_ns,1.16422
obelisk_ofm_eco,synth_cells,33485
obelisk_ofm_eco,timed_endpoints,38532
obelisk_ofm_eco,wire_length_um,3.78837e+06
obelisk_ofm_eco_m1,bench_block_cycles,274
obelisk_ofm_eco_m1,bench_steady_from_ns,422334
obelisk_ofm_eco_m1,bench_steady_to_ns,7.82702e+06
obelisk_ofm_eco_m1,cell_area_um2,895134
obelisk_ofm_eco_m1,core_area_um2,4.87951e+06
obelisk_ofm_eco_m1,die_area_um2,4.9777e+06
obelisk_ofm_eco_m1,excepted_endpoints,252
obelisk_ofm_eco_m1,exceptions,15
obelisk_ofm_eco_m1,hold_slack_ns,0.03509
obelisk_ofm_eco_m1,max_delays_ns,48.5106
obelisk_ofm_eco_m1,period_ns,8.5106
obelisk_ofm_eco_m1,power_mw,60.401
obelisk_ofm_eco_m1,setup_slack_ns,1.16422
obelisk_ofm_eco_m1,synth_cells,33434
obelisk_ofm_eco_m1,timed_endpoints,38544
obelisk_ofm_eco_m1,wire_length_um,3.79017e+06
