# Scan shift mode

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir grade.sdc]

# Clocks
set clk_period 10000
set mmu_clk_period 10000
source [file join $constraints_dir clocks.sdc]

# Shift selects every scan flop's scan input, opens the clock gates and takes
# the resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while the chains shift. Their
# assertion paths are timed in func, where they are free.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports mmu_rst_n]

# Ports, each at 30% of the shift period
set line_budget [expr {0.3 * $clk_period}]
set command_budget [expr {0.3 * $clk_period}]
set mmu_budget [expr {0.3 * $mmu_clk_period}]
source [file join $constraints_dir ports.sdc]

source [file join $constraints_dir exceptions.sdc]
