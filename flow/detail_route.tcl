# Detailed routing

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/8_grt.odb
read_guides $build_dir/pnr/8_grt.guide
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Route
puts "Detailed route: starting"
set start [clock seconds]
detailed_route \
  -output_drc $build_dir/pnr/9_route_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
puts [format "Detailed route: %d violations left after %.1f minutes" $violations \
  [expr {([clock seconds] - $start) / 60.0}]]
report_wire_length -detailed_route -summary

# Check antennas on the routed wires
set antennas [check_antennas]
puts "Detailed route: $antennas antenna violations"

write_db $build_dir/pnr/9_route.odb
puts "Detailed route: wrote $build_dir/pnr/9_route.odb"

if {$violations > 0 || $antennas > 0} {
  error "Detailed route: $violations routing and $antennas antenna violations remain; see $build_dir/pnr/9_route_drc.rpt"
}
