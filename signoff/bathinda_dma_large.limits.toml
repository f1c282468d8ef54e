# Bathinda-DMA sign-off limits, derivative with a 64-entry tracker and a 512-entry IOTLB

kind = "block"
kit = "asap7"

# ceiling, twice the derivative's estimate of 73,500 placed instances
cells = 147000

[limits]
ir_drop_pct = 3

# core and MMU clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "mmu_clk"
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# line port to the slice data array
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# command and completion ports
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MMU port, on mmu_clk
[[timing.port]]
name = "mmu_req_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mmu_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan and every port in shift, 30% of the delay's clock
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# one line per cycle on cache hits, from the sustained hit workload
[[goal]]
figure = "bench_hit_lines_per_kcycle"
min = 1000

# tracker depth over the round trip on misses
[[goal]]
figure = "miss_efficiency"
value = "bench_miss_lines_per_kcycle * bench_miss_round_trip_cycles / (1000.0 * bench_tracker_depth)"
min = 0.98

# all 64 tracker entries in flight on the miss run
[[goal]]
figure = "bench_tracker_depth"
min = 64

# every page of a 512-page working set, four in each set, resident after one pass
[[goal]]
figure = "bench_resident_pages"
min = 512

# static drop at the slow corner, with the specified macro power
[power]
mode = "func"
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.0

# signals on M1 to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"
