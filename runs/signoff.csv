name,figure,value
ddt_chip,bench_cycles,324181
ddt_chip,bench_reports_per_ms,32
ddt_chip,cell_area_um2,321530
ddt_chip,core_area_um2,9.99732e+06
ddt_chip,die_area_um2,1.5083e+07
ddt_chip,excepted_endpoints,1104
ddt_chip,exceptions,11
ddt_chip,hold_slack_ns,0.052238
ddt_chip,max_delays_ns,57.82
ddt_chip,period_ns,7.82
ddt_chip,power_mw,248.181
ddt_chip,setup_slack_ns,0.077185
ddt_chip,synth_cells,11858
ddt_chip,timed_endpoints,22649
ddt_chip,wire_length_um,1.16384e+06
ddt_chip_1p1,bench_cycles,324181
ddt_chip_1p1,bench_reports_per_ms,32
ddt_chip_1p1,cell_area_um2,321748
ddt_chip_1p1,core_area_um2,9.99732e+06
ddt_chip_1p1,die_area_um2,1.5083e+07
ddt_chip_1p1,excepted_endpoints,1104
ddt_chip_1p1,exceptions,10
ddt_chip_1p1,hold_slack_ns,0.052243
ddt_chip_1p1,max_delays_ns,57.82
ddt_chip_1p1,period_ns,7.82
ddt_chip_1p1,power_mw,248.422
ddt_chip_1p1,setup_slack_ns,0.077185
ddt_chip_1p1,synth_cells,11858
ddt_chip_1p1,timed_endpoints,25690
ddt_chip_1p1,wire_length_um,1.16434e+06
ddt_chip_1p2,bench_cycles,324181
ddt_chip_1p2,bench_reports_per_ms,32
ddt_chip_1p2,cell_area_um2,319939
ddt_chip_1p2,core_area_um2,9.99732e+06
ddt_chip_1p2,die_area_um2,1.5083e+07
ddt_chip_1p2,excepted_endpoints,282
ddt_chip_1p2,exceptions,11
ddt_chip_1p2,hold_slack_ns,0.063861
ddt_chip_1p2,max_delays_ns,57.82
ddt_chip_1p2,period_ns,7.82
ddt_chip_1p2,power_mw,184.654
ddt_chip_1p2,setup_slack_ns,0.076348
ddt_chip_1p2,synth_cells,12037
ddt_chip_1p2,timed_endpoints,23081
ddt_chip_1p2,wire_length_um,1.14149e+06
ddt_corr,bench_cycles,324181
ddt_corr,bench_reports_per_ms,32
ddt_corr,cell_area_um2,1.11061e+06
ddt_corr,core_area_um2,2.17411e+06
ddt_corr,die_area_um2,2.19935e+06
ddt_corr,excepted_endpoints,0
ddt_corr,exceptions,3
ddt_corr,hold_slack_ns,0.079977
ddt_corr,period_ns,7.82
ddt_corr,power_mw,54.0022
ddt_corr,setup_slack_ns,0.475783
ddt_corr,synth_cells,43172
ddt_corr,timed_endpoints,76736
ddt_corr,wire_length_um,2.79079e+06
ddt_corr_1p1,bench_cycles,324181
ddt_corr_1p1,bench_reports_per_ms,32
ddt_corr_1p1,cell_area_um2,1.11397e+06
ddt_corr_1p1,core_area_um2,2.17411e+06
ddt_corr_1p1,die_area_um2,2.19935e+06
ddt_corr_1p1,excepted_endpoints,0
ddt_corr_1p1,exceptions,3
ddt_corr_1p1,hold_slack_ns,0.075916
ddt_corr_1p1,period_ns,7.82
ddt_corr_1p1,power_mw,54.0627
ddt_corr_1p1,setup_slack_ns,0.190044
ddt_corr_1p1,synth_cells,43171
ddt_corr_1p1,timed_endpoints,76743
ddt_corr_1p1,wire_length_um,2.91546e+06
ddt_corr_1p2,bench_cycles,324181
ddt_corr_1p2,bench_reports_per_ms,32
ddt_corr_1p2,cell_area_um2,1.12418e+06
ddt_corr_1p2,core_area_um2,2.19339e+06
ddt_corr_1p2,die_area_um2,2.19935e+06
ddt_corr_1p2,excepted_endpoints,0
ddt_corr_1p2,exceptions,3
ddt_corr_1p2,hold_slack_ns,0.044252
ddt_corr_1p2,period_ns,7.82
ddt_corr_1p2,power_mw,38.0809
ddt_corr_1p2,setup_slack_ns,0.424095
ddt_corr_1p2,synth_cells,44965
ddt_corr_1p2,timed_endpoints,79742
ddt_corr_1p2,wire_length_um,3.19967e+06
