name,figure,value
qra_tile,cell_area_um2,278848
qra_tile,core_area_um2,463597
qra_tile,die_area_um2,476559
qra_tile,excepted_endpoints,0
qra_tile,exceptions,2
qra_tile,hold_slack_ns,0.109181
qra_tile,period_ns,7.5
qra_tile,power_mw,17.2409
qra_tile,setup_slack_ns,0
qra_tile,synth_cells,11695
qra_tile,timed_endpoints,10278
qra_tile,wire_length_um,500290
qra_top,bench_tiles,6
qra_top,bench_update_cycles,17762
qra_top,cell_area_um2,222068
qra_top,core_area_um2,6.59106e+06
qra_top,die_area_um2,6.68387e+06
qra_top,excepted_endpoints,318
qra_top,exceptions,10
qra_top,hold_slack_ns,0.156769
qra_top,max_delays_ns,19.3
qra_top,period_ns,7.5
qra_top,power_mw,126.506
qra_top,setup_slack_ns,0.521853
qra_top,synth_cells,7689
qra_top,timed_endpoints,10841
qra_top,update_cycles_at_six_tiles,17762
qra_top,wire_length_um,999576
