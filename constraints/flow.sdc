# Layout flow constraints

set constraints_dir [file dirname [info script]]

# Clocks
# The layout is built at the 900 MHz grade, which make gives as SPEED_GRADE.
source [file join $constraints_dir grade.sdc]
set clk_period $core_period
set mmu_clk_period $mmu_period
source [file join $constraints_dir clocks.sdc]

# scan_en and scan_mode stay free here, unlike in the sign-off modes, so that
# the layout repairs hold on the shift paths as well as the functional ones.

# Ports
set line_budget 810
set command_budget 560
set mmu_budget 750
source [file join $constraints_dir ports.sdc]

source [file join $constraints_dir exceptions.sdc]

# scan_mode only selects the reset source in the reset synchronizers and is
# static: sign-off holds it at 0 in func and at 1 in shift, and it changes
# only while the clocks are stopped. Timed as a port, its paths through the
# reset multiplexers to the handshake outputs would need both port budgets
# within one cycle. The reset pins' own paths through the multiplexers stay
# bounded above.
set_false_path -from [get_ports scan_mode]
