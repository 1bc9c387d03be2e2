name,figure,value
bucheon_ha,bench_mbist_cycles,5123
bucheon_ha,bench_snoop_latency_cycles,7
bucheon_ha,bench_tracker_entries,21
bucheon_ha,bench_workload_cycles,20545
bucheon_ha,bench_workload_requests,3000
bucheon_ha,hold_slack_ns,0.001081
bucheon_ha,period_ns,0.909
bucheon_ha,power_mw,251.779
bucheon_ha,setup_slack_ns,0.022196
bucheon_ha,synth_cells,85720
