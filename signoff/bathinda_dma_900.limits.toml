# Bathinda-DMA sign-off limits, 900 MHz speed grade

kind = "block"
kit = "asap7"

# ceiling, twice the first estimate of 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3

# crossings and reset pins bounded to the shorter period
[timing]
max_delay_ns = 1.111

# core clock at 900 MHz, a quarter of the DDR5-7200 data clock; MMU clock as before
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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

# line port to the slice data array; the channel's delay does not scale with the clock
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

# outline fixed at RTL freeze: 240.84 x 121.50 um die around a 2:1 core at 52%
[[goal]]
figure = "die_area_um2"
min = 29262.0
max = 29262.1

# leakage at the slow corner, register files included (2.578 mW of it)
[[goal]]
figure = "leakage_power_mw"
max = 4.0

# static drop at the slow corner, with the specified macro power scaled from 800 to 900 MHz
[power]
mode = "func"
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.8125
macro_mw.fakeregfile_64x64 = 1.6875
macro_mw.fakeregfile_32x46 = 1.125

# signals on M1 to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"
