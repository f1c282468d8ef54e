# Resets and clock crossings

# rst_n and mmu_rst_n assert asynchronously: they clear the reset
# synchronizers and force the port handshakes low at once, while their
# release is synchronized inside. Bound the wire from each pin to the shorter
# period and leave it out of hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n mmu_rst_n}]
set_false_path -hold -from [get_ports {rst_n mmu_rst_n}]

# clk and mmu_clk are asynchronous. Every path between them ends at the first
# stage of a synchronizer or at a crossing FIFO word that a synchronized Gray
# pointer qualifies. A pointer moves at most once a source cycle, so bound
# each direction to the shorter period, and leave hold out.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mmu_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mmu_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mmu_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mmu_clk] -to [get_clocks clk]
