name,figure,value
fss_bank,bench_bank_rate,1000
fss_bank,bench_pair_rate,2000
fss_bank,bench_pass_latency,10
fss_bank,bench_workload_from_ns,2115
fss_bank,bench_workload_to_ns,6115
fss_bank,cell_area_um2,3997.12
fss_bank,core_area_um2,13070.2
fss_bank,die_area_um2,13578.3
fss_bank,excepted_endpoints,0
fss_bank,exceptions,4
fss_bank,hold_slack_ns,0.001982
fss_bank,period_ns,1
fss_bank,power_mw,33.8758
fss_bank,setup_slack_ns,0.053182
fss_bank,synth_cells,23750
fss_bank,timed_endpoints,17706
fss_bank,wire_length_um,305949
