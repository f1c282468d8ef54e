# Clocks, uncertainty and derates

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name mmu_clk -period $mmu_clk_period [get_ports mmu_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their cells carry twice the
# derate of the kit's cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Limit the clock-path transition
# Every pin of the clock trees, gates and clock pins included, is held to
# 50 ps at every corner, which binds at SS.
set_max_transition 50 -clock_path [all_clocks]
