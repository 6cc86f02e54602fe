name,figure,value
wcp,bench_rows_per_s,390625
wcp,cell_area_um2,609702
wcp,core_area_um2,2.78986e+06
wcp,die_area_um2,2.86218e+06
wcp,excepted_endpoints,50
wcp,exceptions,14
wcp,hold_slack_ns,0.051398
wcp,max_delays_ns,18
wcp,period_ns,10
wcp,power_mw,47.2481
wcp,setup_slack_ns,1.72592
wcp,synth_cells,27840
wcp,timed_endpoints,22457
wcp,wire_length_um,2.25172e+06
wcp-eco1,bench_rows_per_s,390625
wcp-eco1,cell_area_um2,659177
wcp-eco1,core_area_um2,2.85354e+06
wcp-eco1,die_area_um2,2.92667e+06
wcp-eco1,excepted_endpoints,58
wcp-eco1,exceptions,14
wcp-eco1,hold_slack_ns,0.067362
wcp-eco1,max_delays_ns,18
wcp-eco1,period_ns,10
wcp-eco1,power_mw,57.6838
wcp-eco1,setup_slack_ns,1.04704
wcp-eco1,synth_cells,30286
wcp-eco1,timed_endpoints,23561
wcp-eco1,wire_length_um,2.32531e+06
