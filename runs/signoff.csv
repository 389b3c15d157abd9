name,figure,value
ixia_rse,bench_pairs_per_cycle,3.67
ixia_rse,bench_pairs_per_cycle_overall,3.4
ixia_rse,cell_area_um2,16569
ixia_rse,core_area_um2,102662
ixia_rse,die_area_um2,105522
ixia_rse,excepted_endpoints,482
ixia_rse,exceptions,20
ixia_rse,hold_slack_ns,0.004229
ixia_rse,max_delays_ns,6.222
ixia_rse,period_ns,1.111
ixia_rse,power_mw,129.06
ixia_rse,setup_slack_ns,0.000614
ixia_rse,synth_cells,116679
ixia_rse,timed_endpoints,79890
ixia_rse,wire_length_um,1.67328e+06
