# Scan capture mode

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir grade.sdc]

# Clocks
set clk_period 10000
set mmu_clk_period 10000
source [file join $constraints_dir clocks.sdc]

# Capture loads the functional inputs, while scan_mode keeps every
# synchronous reset on its pin.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Ports, each at 30% of the shift period
set line_budget [expr {0.3 * $clk_period}]
set command_budget [expr {0.3 * $clk_period}]
set mmu_budget [expr {0.3 * $mmu_clk_period}]
source [file join $constraints_dir ports.sdc]

source [file join $constraints_dir exceptions.sdc]

# Resets
# Remove the functional bound and hold exclusion of the reset pins. In
# capture the tester drives them like any other input, and they reach the
# flip-flops' reset logic through the synchronizer bypass.
set reset_ports [get_ports {rst_n mmu_rst_n}]
unset_path_exceptions -from $reset_ports
set_input_delay {*}$core -max [expr {0.3 * $clk_period}] $reset_ports
set_input_delay {*}$core -min 0 $reset_ports
set_input_delay {*}$mmu -max [expr {0.3 * $mmu_clk_period}] -add_delay $reset_ports
set_input_delay {*}$mmu -min 0 -add_delay $reset_ports

# Each capture cycle pulses only one of clk and mmu_clk, so a reset pin is
# timed against the clock of the register that it reaches. Without these,
# the crossing bounds above would take the other clock's input delay.
set_false_path -from [get_clocks clk] -through $reset_ports -to [get_clocks mmu_clk]
set_false_path -from [get_clocks mmu_clk] -through $reset_ports -to [get_clocks clk]

# Leave out the synchronizer stages, the only registers with an asynchronous
# reset. Their release is asynchronous by design, as in func, and none of
# them is a scan cell. scan_mode deselects the outputs of the four domain
# synchronizers; the five beside the port handshake gates have no bypass.
set_false_path -from $reset_ports -to [all_registers -async_pins]
