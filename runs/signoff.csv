name,figure,value
wbp,bench_page_cycles,1072
wbp,cell_area_um2,11312.5
wbp,core_area_um2,63353
wbp,die_area_um2,65555.6
wbp,excepted_endpoints,356
wbp,exceptions,18
wbp,hold_slack_ns,0.005037
wbp,max_delays_ns,10.888
wbp,period_ns,0.888
wbp,power_mw,184.319
wbp,setup_slack_ns,-0.026889
wbp,synth_cells,57997
wbp,timed_endpoints,50514
wbp,wire_length_um,847318
