name,figure,value
godavari,bench_cycles,213294
godavari,bench_full_end_ns,1.43805e+06
godavari,bench_full_start_ns,181893
godavari,bench_idle_end_ns,1.51887e+06
godavari,bench_idle_start_ns,1.47887e+06
godavari,bench_trunk_process_cycles,797
godavari,cell_area_um2,1.42989e+06
godavari,core_area_um2,3.4027e+06
godavari,die_area_um2,6.60696e+06
godavari,excepted_endpoints,22046
godavari,exceptions,18
godavari,hold_slack_ns,0.073675
godavari,max_delays_ns,28.5106
godavari,multicycles,118
godavari,period_ns,8.5106
godavari,power_mw,13.6032
godavari,setup_slack_ns,0.463796
godavari,synth_cells,55726
godavari,timed_endpoints,121593
godavari,wire_length_um,5.2464e+06
godavari_125,bench_cycles,226612
godavari_125,bench_full_end_ns,1.43631e+06
godavari_125,bench_full_start_ns,181753
godavari_125,bench_idle_end_ns,1.51709e+06
godavari_125,bench_idle_start_ns,1.47709e+06
godavari_125,bench_trunk_process_cycles,798
godavari_125,cell_area_um2,1.42881e+06
godavari_125,core_area_um2,3.4027e+06
godavari_125,die_area_um2,6.60696e+06
godavari_125,excepted_endpoints,22190
godavari_125,exceptions,18
godavari_125,hold_slack_ns,0.033485
godavari_125,max_delays_ns,28
godavari_125,multicycles,128
godavari_125,period_ns,8
godavari_125,power_mw,13.9712
godavari_125,setup_slack_ns,0.147006
godavari_125,synth_cells,56300
godavari_125,timed_endpoints,121953
godavari_125,wire_length_um,5.11222e+06
godavari_eco,bench_cycles,213294
godavari_eco,bench_full_end_ns,1.43805e+06
godavari_eco,bench_full_start_ns,181893
godavari_eco,bench_idle_end_ns,1.51887e+06
godavari_eco,bench_idle_start_ns,1.47887e+06
godavari_eco,bench_trunk_process_cycles,797
godavari_eco,cell_area_um2,1.43326e+06
godavari_eco,core_area_um2,3.4027e+06
godavari_eco,die_area_um2,6.60696e+06
godavari_eco,excepted_endpoints,22118
godavari_eco,exceptions,18
godavari_eco,hold_slack_ns,0.073682
godavari_eco,max_delays_ns,28.5106
godavari_eco,multicycles,118
godavari_eco,period_ns,8.5106
godavari_eco,power_mw,13.6097
godavari_eco,setup_slack_ns,0.138231
godavari_eco,synth_cells,55960
godavari_eco,timed_endpoints,121789
godavari_eco,wire_length_um,5.33509e+06
godavari_eco2,bench_cycles,213294
godavari_eco2,bench_full_end_ns,1.43805e+06
godavari_eco2,bench_full_start_ns,181893
godavari_eco2,bench_idle_end_ns,1.51887e+06
godavari_eco2,bench_idle_start_ns,1.47887e+06
godavari_eco2,bench_trunk_process_cycles,797
godavari_eco2,cell_area_um2,1.43542e+06
godavari_eco2,core_area_um2,3.4027e+06
godavari_eco2,die_area_um2,6.60696e+06
godavari_eco2,excepted_endpoints,22128
godavari_eco2,exceptions,18
godavari_eco2,hold_slack_ns,0.07224
godavari_eco2,max_delays_ns,28.5106
godavari_eco2,multicycles,118
godavari_eco2,period_ns,8.5106
godavari_eco2,power_mw,13.631
godavari_eco2,setup_slack_ns,0.076587
godavari_eco2,synth_cells,56080
godavari_eco2,timed_endpoints,121814
godavari_eco2,wire_length_um,5.4452e+06
godavari_lp,bench_cycles,213294
godavari_lp,bench_full_end_ns,1.43805e+06
godavari_lp,bench_full_start_ns,181893
godavari_lp,bench_idle_end_ns,1.51887e+06
godavari_lp,bench_idle_start_ns,1.47887e+06
godavari_lp,bench_trunk_process_cycles,797
godavari_lp,cell_area_um2,1.39137e+06
godavari_lp,core_area_um2,3.4027e+06
godavari_lp,die_area_um2,6.60696e+06
godavari_lp,excepted_endpoints,21990
godavari_lp,exceptions,18
godavari_lp,hold_slack_ns,0.047102
godavari_lp,max_delays_ns,28.5106
godavari_lp,multicycles,118
godavari_lp,period_ns,8.5106
godavari_lp,power_mw,9.04581
godavari_lp,setup_slack_ns,0.09564
godavari_lp,synth_cells,53237
godavari_lp,timed_endpoints,122328
godavari_lp,wire_length_um,5.35298e+06
