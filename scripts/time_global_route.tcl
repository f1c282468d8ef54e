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
puts [format "Global route timing: %s on the layer RC of %s/tech" $pnr_dir/8_grt.odb $build_dir]
source flow/write_endpoints.tcl
