# Worst setup endpoints for correlation

# Count the port budgets from the routed clock tree
# The constraints pick their reference register, the one nearest the mean
# clock arrival, as they are read. Read before any wire was estimated, the
# pick lay up to 9 ps off the routed tree's mean, so they are read again, as
# sign-off reads them after its extraction.
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Time as sign-off's func mode
# With the scan controls free, paths from rst_n through the synchronizers'
# scan bypass set the slack of outputs such as cmd_ready, and those paths do
# not exist in func mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Keep each endpoint's worst slack
# An endpoint can head the list of more than one path group, as the outputs
# that rst_n reaches do.
set worst_slacks [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1] {
  set name [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![dict exists $worst_slacks $name] || $slack < [dict get $worst_slacks $name]} {
    dict set worst_slacks $name $slack
  }
}

# Write the 500 worst, worst first
set endpoints [lmap {name slack} $worst_slacks {list $slack $name}]
set handle [open $endpoints_file w]
foreach entry [lrange [lsort -real -index 0 $endpoints] 0 499] {
  puts $handle [format "%.1f %s" {*}$entry]
}
close $handle
puts "Endpoints: wrote the 500 worst setup endpoints to $endpoints_file"
