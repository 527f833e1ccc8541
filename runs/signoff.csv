name,figure,value
fss_bank,bench_bank_rate,1000
fss_bank,bench_pair_rate,2000
fss_bank,bench_pass_latency,10
fss_bank,bench_release_rate,1000
fss_bank,bench_workload_from_ns,2115
fss_bank,bench_workload_to_ns,6115
fss_bank,cell_area_um2,3914.88
fss_bank,core_area_um2,13110.8
fss_bank,die_area_um2,13619.8
fss_bank,excepted_endpoints,0
fss_bank,exceptions,4
fss_bank,hold_slack_ns,0.00838
fss_bank,period_ns,1
fss_bank,power_mw,33.2409
fss_bank,setup_slack_ns,0.06517
fss_bank,synth_cells,24252
fss_bank,timed_endpoints,17714
fss_bank,wire_length_um,298062
fss_top,bench_bank_rate,1000
fss_top,bench_pair_rate,2000
fss_top,bench_pass_latency,10
fss_top,bench_release_rate,1000
fss_top,bench_workload_from_ns,2115
fss_top,bench_workload_to_ns,6115
fss_top,cell_area_um2,9525.45
fss_top,core_area_um2,93367.7
fss_top,die_area_um2,94780.4
fss_top,excepted_endpoints,3300
fss_top,exceptions,16
fss_top,hold_slack_ns,0.005634
fss_top,max_delays_ns,1
fss_top,period_ns,1
fss_top,power_mw,185.316
fss_top,setup_slack_ns,0.001994
fss_top,synth_cells,39901
fss_top,timed_endpoints,52150
fss_top,wire_length_um,943124
