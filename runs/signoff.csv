name,figure,value
ddt_chip,bench_cycles,324181
ddt_chip,bench_reports_per_ms,32
ddt_chip,cell_area_um2,318841
ddt_chip,core_area_um2,1.05253e+07
ddt_chip,die_area_um2,1.57358e+07
ddt_chip,excepted_endpoints,1096
ddt_chip,exceptions,11
ddt_chip,hold_slack_ns,0.044646
ddt_chip,max_delays_ns,57.82
ddt_chip,period_ns,7.82
ddt_chip,power_mw,248.504
ddt_chip,setup_slack_ns,0.060593
ddt_chip,synth_cells,11857
ddt_chip,timed_endpoints,22645
ddt_chip,wire_length_um,1.30258e+06
ddt_corr,bench_cycles,324181
ddt_corr,bench_reports_per_ms,32
ddt_corr,cell_area_um2,1.10994e+06
ddt_corr,core_area_um2,2.26097e+06
ddt_corr,die_area_um2,2.28671e+06
ddt_corr,excepted_endpoints,0
ddt_corr,exceptions,3
ddt_corr,hold_slack_ns,0.055405
ddt_corr,period_ns,7.82
ddt_corr,power_mw,54.1963
ddt_corr,setup_slack_ns,0.339999
ddt_corr,synth_cells,43172
ddt_corr,timed_endpoints,76736
ddt_corr,wire_length_um,2.78902e+06
