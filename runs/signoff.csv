name,figure,value
wbp,bench_page_cycles,1072
wbp,cell_area_um2,11312
wbp,core_area_um2,63353
wbp,die_area_um2,65555.6
wbp,excepted_endpoints,356
wbp,exceptions,18
wbp,hold_slack_ns,0.005866
wbp,max_delays_ns,10.888
wbp,period_ns,0.888
wbp,power_mw,184.353
wbp,setup_slack_ns,-0.067083
wbp,synth_cells,57997
wbp,timed_endpoints,50514
wbp,wire_length_um,843938
wbp-eco1,bench_page_cycles,1072
wbp-eco1,cell_area_um2,11328.8
wbp-eco1,core_area_um2,63353
wbp-eco1,die_area_um2,65555.6
wbp-eco1,excepted_endpoints,356
wbp-eco1,exceptions,18
wbp-eco1,hold_slack_ns,0.006086
wbp-eco1,max_delays_ns,10.888
wbp-eco1,period_ns,0.888
wbp-eco1,power_mw,184.392
wbp-eco1,setup_slack_ns,-0.067832
wbp-eco1,synth_cells,57935
wbp-eco1,timed_endpoints,50550
wbp-eco1,wire_length_um,846600
wbp-eco2,bench_page_cycles,1072
wbp-eco2,cell_area_um2,11349.2
wbp-eco2,core_area_um2,63353
wbp-eco2,die_area_um2,65555.6
wbp-eco2,excepted_endpoints,356
wbp-eco2,exceptions,18
wbp-eco2,hold_slack_ns,0.005478
wbp-eco2,max_delays_ns,10.888
wbp-eco2,period_ns,0.888
wbp-eco2,power_mw,184.433
wbp-eco2,setup_slack_ns,-0.064259
wbp-eco2,synth_cells,57974
wbp-eco2,timed_endpoints,50618
wbp-eco2,wire_length_um,848390
