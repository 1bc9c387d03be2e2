kind = "block"
kit = "asap7"
cells = 82000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "mesh_clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "ms_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "vl_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_64x64 = 0.8

[[goal]]
figure = "throughput_ratio"
value = "bench_workload_requests * 150.0 / (bench_workload_cycles * bench_tracker_entries)"
min = 1.0

[[goal]]
figure = "bench_snoop_latency_cycles"
max = 8

[[goal]]
figure = "bench_mbist_cycles"
max = 5999

[[goal]]
figure = "die_area_um2"
max = 96716
