name,figure,value
wcp,bench_rows_per_s,390625
wcp,cell_area_um2,618612
wcp,core_area_um2,2.78986e+06
wcp,die_area_um2,2.86218e+06
wcp,excepted_endpoints,46
wcp,exceptions,14
wcp,hold_slack_ns,0.080795
wcp,max_delays_ns,18
wcp,period_ns,10
wcp,power_mw,46.8711
wcp,setup_slack_ns,1.97402
wcp,synth_cells,27902
wcp,timed_endpoints,22585
wcp,wire_length_um,2.28038e+06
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
wcp-eco2,bench_rows_per_s,390625
wcp-eco2,cell_area_um2,613097
wcp-eco2,core_area_um2,2.78986e+06
wcp-eco2,die_area_um2,2.86218e+06
wcp-eco2,excepted_endpoints,46
wcp-eco2,exceptions,14
wcp-eco2,hold_slack_ns,0.063212
wcp-eco2,max_delays_ns,18
wcp-eco2,period_ns,10
wcp-eco2,power_mw,45.4227
wcp-eco2,setup_slack_ns,1.26053
wcp-eco2,synth_cells,27753
wcp-eco2,timed_endpoints,22455
wcp-eco2,wire_length_um,2.3057e+06
wcp125,bench_rows_per_s,488281
wcp125,cell_area_um2,618612
wcp125,core_area_um2,2.78986e+06
wcp125,die_area_um2,2.86218e+06
wcp125,excepted_endpoints,46
wcp125,exceptions,14
wcp125,hold_slack_ns,0.080795
wcp125,max_delays_ns,8
wcp125,period_ns,8
wcp125,power_mw,57.0336
wcp125,setup_slack_ns,0.161488
wcp125,synth_cells,27902
wcp125,timed_endpoints,22585
wcp125,wire_length_um,2.28038e+06
wcp125-eco2,bench_rows_per_s,488281
wcp125-eco2,cell_area_um2,613097
wcp125-eco2,core_area_um2,2.78986e+06
wcp125-eco2,die_area_um2,2.86218e+06
wcp125-eco2,excepted_endpoints,46
wcp125-eco2,exceptions,14
wcp125-eco2,hold_slack_ns,0.063212
wcp125-eco2,max_delays_ns,8
wcp125-eco2,period_ns,8
wcp125-eco2,power_mw,55.5162
wcp125-eco2,setup_slack_ns,0.231763
wcp125-eco2,synth_cells,27753
wcp125-eco2,timed_endpoints,22455
wcp125-eco2,wire_length_um,2.3057e+06
