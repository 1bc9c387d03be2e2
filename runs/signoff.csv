name,figure,value
bucheon_ha,bench_mbist_cycles,5123
bucheon_ha,bench_snoop_latency_cycles,7
bucheon_ha,bench_tracker_entries,21
bucheon_ha,bench_workload_cycles,20826
bucheon_ha,bench_workload_requests,3000
bucheon_ha,cell_area_um2,14279.4
bucheon_ha,core_area_um2,95368.7
bucheon_ha,die_area_um2,96715.8
bucheon_ha,excepted_endpoints,868
bucheon_ha,exceptions,17
bucheon_ha,hold_slack_ns,0.01049
bucheon_ha,max_delays_ns,0.909
bucheon_ha,period_ns,0.909
bucheon_ha,power_mw,252.478
bucheon_ha,setup_slack_ns,0.020291
bucheon_ha,synth_cells,88290
bucheon_ha,throughput_ratio,1.02893
bucheon_ha,timed_endpoints,93656
bucheon_ha,wire_length_um,1.95136e+06
