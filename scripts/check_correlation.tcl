# Global-route slack against sign-off timing

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
set signoff_dir [expr {[info exists ::env(TARGET_SIGNOFF_DIR)] ? $::env(TARGET_SIGNOFF_DIR) : "$build_dir/signoff/$top"}]
set endpoints_file [expr {[info exists ::env(TARGET_ENDPOINTS)] ? $::env(TARGET_ENDPOINTS) : "$pnr_dir/8_grt_endpoints.txt"}]
set ::env(TECH_CORNERS) slow
source $build_dir/tech/setup.tcl

# Read the endpoints of global routing
# Each line holds the setup slack in ps and the endpoint, worst first.
# An endpoint listed twice is counted as a fault, because only its worst
# slack can be compared with sign-off's worst.
set endpoints {}
set unread 0
set seen [dict create]
set repeated {}
set handle [open $endpoints_file]
while {[gets $handle line] >= 0} {
  if {![regexp {^(-?[0-9]+\.?[0-9]*) (\S+)$} $line -> slack name]} {
    puts "Correlation: unread line in $endpoints_file: $line"
    incr unread
  } elseif {[dict exists $seen $name]} {
    puts "Correlation: $name is listed again in $endpoints_file"
    lappend repeated $name
  } else {
    dict set seen $name 1
    lappend endpoints [list $name $slack]
  }
}
close $handle
puts "Correlation: [llength $endpoints] endpoints from $endpoints_file, timed on global routes with the flow constraints"

# Check that the sign-off run read this layout
source scripts/signoff_layout.tcl
if {![signoff_read_layout $signoff_dir $pnr_dir]} {
  puts "FAIL correlation: $signoff_dir is not a sign-off run of $pnr_dir/final.def"
  exit 1
}

# Time the final layout as sign-off's func mode at SS
read_db $pnr_dir/final.odb
read_spef $signoff_dir/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts [format "Correlation: final layout with %s/parasitics/SS.spef and constraints/func.sdc, setup WNS %.1f ps" \
  $signoff_dir [worst_slack -max]]

# Compare endpoint by endpoint
set limit 60.0
set missing {}
set untimed {}
set misses 0
set compared {}
foreach entry $endpoints {
  lassign $entry name routed
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    lappend missing $name
    continue
  }
  set signoff [get_property $object slack_max]
  if {![string is double -strict $signoff] || abs($signoff) > 1e6} {
    lappend untimed $name
    continue
  }
  set difference [expr {$signoff - $routed}]
  lappend compared [list $name $routed $signoff $difference [expr {abs($difference)}]]
  if {abs($difference) > $limit} {
    incr misses
  }
}

puts "Correlation: the endpoints farthest from sign-off (ps)"
puts [format "  %8s %8s %8s  %s" "global" "sign-off" "change" "endpoint"]
foreach entry [lrange [lsort -real -decreasing -index 4 $compared] 0 9] {
  lassign $entry name routed signoff difference
  puts [format "  %8.1f %8.1f %+8.1f  %s" $routed $signoff $difference $name]
}
foreach name [lrange $missing 0 9] {
  puts "Correlation: no pin or port $name in the final layout"
}
foreach name [lrange $untimed 0 9] {
  puts "Correlation: $name has no setup slack in func mode"
}

# Report the spread of the differences
set differences [lsort -real [lmap entry $compared {lindex $entry 3}]]
set count [llength $differences]
if {$count > 0} {
  set span [format "%+.1f to %+.1f ps" [lindex $differences 0] [lindex $differences end]]
  set percentiles {}
  foreach share {1 5 25 50 75 95 99} {
    set index [expr {min($count - 1, int(round($share / 100.0 * ($count - 1))))}]
    lappend percentiles [format "p%d %+.1f" $share [lindex $differences $index]]
  }
  puts [format "Correlation: mean %+.1f ps, %s ps" \
    [expr {[tcl::mathop::+ {*}$differences] / $count}] [join $percentiles ", "]]
  puts "Correlation: endpoints by sign-off minus global route (ps)"
  set bin 10
  set bins [dict create]
  foreach difference $differences {
    dict incr bins [expr {int(floor($difference / $bin)) * $bin}]
  }
  foreach low [lsort -integer [dict keys $bins]] {
    puts [format "  %+4d to %+4d %4d %s" $low [expr {$low + $bin}] [dict get $bins $low] \
      [string repeat "#" [expr {([dict get $bins $low] + 4) / 5}]]]
  }
} else {
  set span "none"
}

set line [format "correlation: %d of %d endpoints compared, sign-off minus global route %s, %d beyond %.0f ps; %d missing, %d untimed, %d repeated, %d unread lines" \
  [llength $compared] [llength $endpoints] $span $misses $limit [llength $missing] [llength $untimed] [llength $repeated] $unread]
if {[llength $endpoints] == 500 && [llength $compared] == 500 && $misses == 0 && [llength $repeated] == 0 && $unread == 0} {
  puts "PASS $line"
} else {
  puts "FAIL $line"
  exit 1
}
