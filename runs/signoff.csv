name,figure,value
hdm_lane,bench_cycles,5916
hdm_lane,bench_sustained_headers_per_kcycle,2000
hdm_lane,bench_sustained_lines_per_kcycle,2000
hdm_lane,bench_sustained_max_latency_cycles,16
hdm_lane,bench_sustained_mixed_headers_per_kcycle,2000
hdm_lane,bench_sustained_mixed_lines_per_kcycle,1000
hdm_lane,bench_sustained_mixed_max_latency_cycles,11
hdm_lane,cell_area_um2,3138.91
hdm_lane,core_area_um2,4412.78
hdm_lane,die_area_um2,4728.64
hdm_lane,excepted_endpoints,0
hdm_lane,exceptions,4
hdm_lane,hold_slack_ns,0.013264
hdm_lane,period_ns,1
hdm_lane,power_mw,3.44292
hdm_lane,setup_slack_ns,0.020319
hdm_lane,synth_cells,12251
hdm_lane,timed_endpoints,19046
hdm_lane,wire_length_um,126530
tresco_hdm,bench_cycles,5916
tresco_hdm,bench_sustained_headers_per_kcycle,2000
tresco_hdm,bench_sustained_lines_per_kcycle,2000
tresco_hdm,bench_sustained_max_latency_cycles,16
tresco_hdm,bench_sustained_mixed_headers_per_kcycle,2000
tresco_hdm,bench_sustained_mixed_lines_per_kcycle,1000
tresco_hdm,bench_sustained_mixed_max_latency_cycles,11
tresco_hdm,cell_area_um2,11644.8
tresco_hdm,core_area_um2,118749
tresco_hdm,die_area_um2,121828
tresco_hdm,excepted_endpoints,268
tresco_hdm,exceptions,17
tresco_hdm,hold_slack_ns,-0.05156
tresco_hdm,max_delays_ns,1
tresco_hdm,period_ns,1
tresco_hdm,power_mw,112.159
tresco_hdm,setup_slack_ns,-0.112592
tresco_hdm,synth_cells,45368
tresco_hdm,timed_endpoints,58402
tresco_hdm,wire_length_um,2.03343e+06
