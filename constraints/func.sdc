# Functional mode

set constraints_dir [file dirname [info script]]

# Clocks
source [file join $constraints_dir grade.sdc]
set clk_period $core_period
set mmu_clk_period $mmu_period
source [file join $constraints_dir clocks.sdc]

# Scan is off in functional operation. Capture shares this mode's paths
# within each clock at a longer period, but not the reset pins' paths
# through the synchronizer bypass, which the capture constraints time.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Ports
set line_budget 810
set command_budget 560
set mmu_budget 750
source [file join $constraints_dir ports.sdc]

source [file join $constraints_dir exceptions.sdc]
