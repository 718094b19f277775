name,figure,value
wbp,bench_page_cycles,1072
wbp,cell_area_um2,10844.4
wbp,core_area_um2,63353
wbp,die_area_um2,65555.6
wbp,excepted_endpoints,356
wbp,exceptions,18
wbp,hold_slack_ns,0.004998
wbp,max_delays_ns,10.888
wbp,period_ns,0.888
wbp,power_mw,183.146
wbp,setup_slack_ns,0.005727
wbp,synth_cells,57997
wbp,timed_endpoints,50891
wbp,wire_length_um,866744
wbp-eco1,bench_page_cycles,1072
wbp-eco1,cell_area_um2,10861.9
wbp-eco1,core_area_um2,63353
wbp-eco1,die_area_um2,65555.6
wbp-eco1,excepted_endpoints,356
wbp-eco1,exceptions,18
wbp-eco1,hold_slack_ns,0.005082
wbp-eco1,max_delays_ns,10.888
wbp-eco1,period_ns,0.888
wbp-eco1,power_mw,183.186
wbp-eco1,setup_slack_ns,0.005652
wbp-eco1,synth_cells,58043
wbp-eco1,timed_endpoints,50927
wbp-eco1,wire_length_um,869310
wbp-eco2,bench_page_cycles,1072
wbp-eco2,cell_area_um2,10882.4
wbp-eco2,core_area_um2,63353
wbp-eco2,die_area_um2,65555.6
wbp-eco2,excepted_endpoints,356
wbp-eco2,exceptions,18
wbp-eco2,hold_slack_ns,0.005082
wbp-eco2,max_delays_ns,10.888
wbp-eco2,period_ns,0.888
wbp-eco2,power_mw,183.225
wbp-eco2,setup_slack_ns,0.002993
wbp-eco2,synth_cells,57950
wbp-eco2,timed_endpoints,50995
wbp-eco2,wire_length_um,871019
