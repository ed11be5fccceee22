name,figure,value
arjuno_spe,bench_cycles,330621
arjuno_spe,bench_latency_cycles,11
arjuno_spe,bench_mpixel_per_s,366.7
arjuno_spe,cell_area_um2,14483.5
arjuno_spe,core_area_um2,51160.1
arjuno_spe,die_area_um2,53173.3
arjuno_spe,excepted_endpoints,50
arjuno_spe,exceptions,13
arjuno_spe,hold_slack_ns,0.004455
arjuno_spe,max_delays_ns,8.27
arjuno_spe,period_ns,0.909
arjuno_spe,power_mw,42.3163
arjuno_spe,setup_slack_ns,0.00509
arjuno_spe,synth_cells,88383
arjuno_spe,timed_endpoints,56106
arjuno_spe,wire_length_um,834030
