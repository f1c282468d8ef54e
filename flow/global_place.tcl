# Global placement

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/3_scan_swap.odb
read_sdc $flow_sdc

# Place timing- and routability-driven
# The density stays near the rows' own fill, so the macro channels keep room
# for the hold buffers that come with the clock tree.
puts "Global placement: starting"
global_placement -timing_driven -routability_driven -density 0.65

# Report timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build_dir/pnr/4_gplace.odb
puts "Global placement: wrote $build_dir/pnr/4_gplace.odb"
