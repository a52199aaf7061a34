name,figure,value
godavari,bench_cycles,187904
godavari,bench_full_end_ns,1.43804e+06
godavari,bench_full_start_ns,181879
godavari,bench_idle_end_ns,1.55386e+06
godavari,bench_idle_start_ns,1.49386e+06
godavari,bench_trunk_process_cycles,547
godavari,cell_area_um2,1.40327e+06
godavari,core_area_um2,3.4027e+06
godavari,die_area_um2,6.60696e+06
godavari,excepted_endpoints,22042
godavari,exceptions,18
godavari,hold_slack_ns,0.060727
godavari,max_delays_ns,28.5106
godavari,multicycles,118
godavari,period_ns,8.5106
godavari,power_mw,13.7238
godavari,setup_slack_ns,0.476003
godavari,synth_cells,55244
godavari,timed_endpoints,120697
godavari,wire_length_um,5.20727e+06
