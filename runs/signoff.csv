name,figure,value
wbp,bench_page_cycles,1072
wbp,cell_area_um2,11309.4
wbp,core_area_um2,63353
wbp,die_area_um2,65555.6
wbp,excepted_endpoints,356
wbp,exceptions,18
wbp,hold_slack_ns,0.005122
wbp,max_delays_ns,10.888
wbp,period_ns,0.888
wbp,power_mw,184.338
wbp,setup_slack_ns,0.00883
wbp,synth_cells,57997
wbp,timed_endpoints,50514
wbp,wire_length_um,843427
wbp-eco1,bench_page_cycles,1072
wbp-eco1,cell_area_um2,11326.2
wbp-eco1,core_area_um2,63353
wbp-eco1,die_area_um2,65555.6
wbp-eco1,excepted_endpoints,356
wbp-eco1,exceptions,18
wbp-eco1,hold_slack_ns,0.005122
wbp-eco1,max_delays_ns,10.888
wbp-eco1,period_ns,0.888
wbp-eco1,power_mw,184.378
wbp-eco1,setup_slack_ns,0.008892
wbp-eco1,synth_cells,57935
wbp-eco1,timed_endpoints,50550
wbp-eco1,wire_length_um,845981
wbp-eco2,bench_page_cycles,1072
wbp-eco2,cell_area_um2,11346.6
wbp-eco2,core_area_um2,63353
wbp-eco2,die_area_um2,65555.6
wbp-eco2,excepted_endpoints,356
wbp-eco2,exceptions,18
wbp-eco2,hold_slack_ns,0.004483
wbp-eco2,max_delays_ns,10.888
wbp-eco2,period_ns,0.888
wbp-eco2,power_mw,184.415
wbp-eco2,setup_slack_ns,0.00617
wbp-eco2,synth_cells,57974
wbp-eco2,timed_endpoints,50618
wbp-eco2,wire_length_um,847704
