# Detailed placement and timing repair

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/5_stitch.odb
read_sdc $flow_sdc

set block [ord::get_db_block]

# Legalize the scan enable tree
detailed_placement

# Repair slew, capacitance and fanout
estimate_parasitics -placement
puts "Placement: repairing design rules"
repair_design

# Repair setup with ideal clocks
detailed_placement
estimate_parasitics -placement
puts "Placement: repairing setup with a margin of $::tech_margin_place_ps ps"
repair_timing -setup -setup_margin $::tech_margin_place_ps

# Legalize and polish
detailed_placement
improve_placement
check_placement -verbose

# Report timing, area and cells
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Sum the worst 500 endpoints of each path group by unit
# The unit is the first level of the endpoint's instance name: top for the
# top level's own registers, port for outputs.
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set units [dict create]
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  set slack [expr {[$path_end slack] * 1e12}]
  set end [get_full_name [$path_end pin]]
  set pins [lreverse [[$path_end path] pins]]
  set start [get_full_name [lindex $pins 0]]
  if {[dict exists $clock_sources $start] && [llength $pins] > 1} {
    set start [get_full_name [lindex $pins 1]]
  }
  set slash [string last / $end]
  if {$slash < 0} {
    set unit port
  } elseif {![regexp {^\\?([^.\\]+)\.} [string range $end 0 [expr {$slash - 1}]] -> unit]} {
    set unit top
  }
  dict lappend units $unit $slack
  if {[llength $worst] < 20} {
    lappend worst [format "  %8.1f  %s -> %s" $slack $start $end]
  }
}
puts "Placement: the [llength [concat {*}[dict values $units]]] worst endpoints by unit"
dict for {unit slacks} $units {
  puts [format "  %-24s %5d endpoints, worst %8.1f ps" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts "Placement: worst paths (slack ps, start -> end)"
puts [join $worst "\n"]

# Count cells and the SLVT share
set cells 0
set macros 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } else {
    incr cells
    if {[string match $::tech_slvt_pattern [$master getName]]} {
      incr slvt
    }
  }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "Placement: %d cells, %d macros, %d SLVT cells (%.1f%%)" $cells $macros $slvt [expr {100 * $slvt_share}]]
if {$slvt_share > $::tech_slvt_limit} {
  error [format "Placement: SLVT share %.1f%% is over the limit of %.0f%%" \
    [expr {100 * $slvt_share}] [expr {100 * $::tech_slvt_limit}]]
}

write_db $build_dir/pnr/6_place.odb
write_def $build_dir/pnr/6_place.def
puts "Placement: wrote $build_dir/pnr/6_place.odb and 6_place.def"
