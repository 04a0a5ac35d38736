name,figure,value
qra_tile,cell_area_um2,273900
qra_tile,core_area_um2,463597
qra_tile,die_area_um2,476559
qra_tile,excepted_endpoints,0
qra_tile,exceptions,2
qra_tile,hold_slack_ns,0.100253
qra_tile,period_ns,7.5
qra_tile,power_mw,17.2663
qra_tile,setup_slack_ns,0
qra_tile,synth_cells,11695
qra_tile,timed_endpoints,10278
qra_tile,wire_length_um,493180
