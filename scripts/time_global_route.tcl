# Global-route slack on the current setup

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set endpoints_file [expr {[info exists ::env(TARGET_ENDPOINTS)] ? $::env(TARGET_ENDPOINTS) : ""}]
if {$endpoints_file eq ""} {
  error "Global route timing: set TARGET_ENDPOINTS to the file to write"
}
source $build_dir/tech/setup.tcl

# Time the routed guides of the global-route database on this setup's RC
read_db $pnr_dir/8_grt.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Write the 500 worst setup endpoints as the global-route stage does
# They are timed as sign-off's func mode, with the scan controls held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
puts [format "Global route timing: %s on the layer RC of %s/tech, setup WNS %.1f ps" \
  $pnr_dir/8_grt.odb $build_dir [worst_slack -max]]
set endpoints {}
foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1] {
  lappend endpoints [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
set handle [open $endpoints_file w]
foreach entry [lrange [lsort -real -index 0 $endpoints] 0 499] {
  puts $handle [format "%.1f %s" {*}$entry]
}
close $handle
puts "Global route timing: wrote the 500 worst setup endpoints to $endpoints_file"
