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
wbp-eco1,cell_area_um2,11326.7
wbp-eco1,core_area_um2,63353
wbp-eco1,die_area_um2,65555.6
wbp-eco1,excepted_endpoints,356
wbp-eco1,exceptions,18
wbp-eco1,hold_slack_ns,0.005122
wbp-eco1,max_delays_ns,10.888
wbp-eco1,period_ns,0.888
wbp-eco1,power_mw,184.38
wbp-eco1,setup_slack_ns,0.00883
wbp-eco1,synth_cells,58043
wbp-eco1,timed_endpoints,50672
wbp-eco1,wire_length_um,846002
wbp-eco2,bench_page_cycles,1072
wbp-eco2,cell_area_um2,11347.1
wbp-eco2,core_area_um2,63353
wbp-eco2,die_area_um2,65555.6
wbp-eco2,excepted_endpoints,356
wbp-eco2,exceptions,18
wbp-eco2,hold_slack_ns,0.005122
wbp-eco2,max_delays_ns,10.888
wbp-eco2,period_ns,0.888
wbp-eco2,power_mw,184.417
wbp-eco2,setup_slack_ns,0.007581
wbp-eco2,synth_cells,57950
wbp-eco2,timed_endpoints,50740
wbp-eco2,wire_length_um,847714
