# Global routing

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/7_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Block M5 over the macros' pin columns
# A macro pin is a 24 nm sliver on M4 at the macro's edge. Where an M5 track
# runs right over the column, the router drops its via onto the pin and
# patches M4 into the macro's supply stripes 24 nm inside, about a thousand
# shorts and spacing faults at three staging macros. Without the track the
# pins are reached along M4 from the channel.
set m5 [$tech findLayer M5]
set columns 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  odb::dbObstruction_create $block $m5 [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
  incr columns
}
puts "Global route: M5 blocked over $columns macro pin columns"

# Route on M2 to M7
# The layers keep their full capacity. Without derating, the first routes
# overflowed on about 2,900 gcell edges, all cleared within three rounds;
# no layer is over 30% used, and the densest place, the pin channel of a
# staging macro, asks for 122% of what detailed routing fills with ease,
# which it routed clean. global_route stops with an error where overflow
# remains.
puts "Global route: layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to\
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
global_route -verbose

# Total the routes by layer
# The router's own total (GRT-0018) adds a whole gcell to every wire piece,
# about 170,000 um here, so it reads some 29% above the detailed wires. The
# table by layer leaves that out and comes within 2% of them.
with_output_to_variable lengths {report_wire_length -global_route -summary}
puts $lengths
set routed_length 0.0
foreach {-> length} [regexp -all -inline -line {^M\d+\s+([0-9.]+)um} $lengths] {
  set routed_length [expr {$routed_length + $length}]
}
puts [format "Global route: %.0f um of routes on M2 to M7" $routed_length]

# Check antennas
# The technology LEF of the kit states no antenna rules, so this finds none;
# it stays in case a later LEF does.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  check_antennas
}

# Time on the global routes
proc report_corners {stage} {
  foreach corner $::tech_corners {
    puts [format "Global route: %s %s, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
estimate_parasitics -global_routing
report_corners "before repair"

# Repair on the global routes
# The hold margin from the setup covers the step from these estimates to
# extraction, so that the ECO stage has nothing to mend. The setup
# margin keeps room for the step to extracted wires. Design rules are
# repaired after the hold cells, and hold once more: resizing for slew took
# the fast corner from +15 to 0 ps at the line port's registers.
set setup_margin 30
set hold_margin $::tech_margin_hold_ps
global_route -start_incremental

# Repair setup only where the margin is missed
# Called on a block that meets it, setup repair trades the slack above the
# margin for area, which took the slow corner from +94 to +77 ps.
set setup_wns [worst_slack -max -scene slow]
if {$setup_wns < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
} else {
  puts [format "Global route: setup %.1f ps meets the margin of %d ps; no setup repair" $setup_wns $setup_margin]
}

# Repair hold, then design rules, then hold again
# Hold cells may take no setup slack below the worst slack before them.
# Design rules keep half of each slew limit in hand. A weak cell on a long
# wire (a NAND2x1 on 45 um to a context macro, a delay cell on 40 um from a
# read-data pin) is where these estimates run furthest above extraction,
# 35 to 60% in load and up to 77 ps over a path, so such nets get a
# stronger driver or a buffer here.
set hold_setup_floor [expr {max($setup_margin, [worst_slack -max -scene slow])}]

# Resize the line inputs' delay cells on the global routes
source flow/line_inputs.tcl
size_line_input_delays "Global route" [expr {$::tech_margin_hold_line_input_ps + 3}]

# Give the line port's input registers their larger margin
# The difference goes on top of the constraints' 8 ps of hold uncertainty
# at their clock pins, and comes off once the repair is done.
set line_inputs [get_ports {line_rd_valid line_rd_tag* line_rd_data* line_req_ready line_wr_ready}]
set line_input_clock_pins {}
foreach end [find_timing_paths -from $line_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set pin_name [get_full_name [get_property $end endpoint]]
  set clock_pin [get_pins -quiet "[string range $pin_name 0 [string last / $pin_name]]CLK"]
  if {[llength $clock_pin] == 1} {
    lappend line_input_clock_pins [get_full_name $clock_pin]
  }
}
set line_input_clock_pins [get_pins [lsort -unique $line_input_clock_pins]]
set extra_hold [expr {$::tech_margin_hold_line_input_ps - $hold_margin}]
set_clock_uncertainty -hold [expr {8 + $extra_hold}] $line_input_clock_pins
puts "Global route: hold margin $hold_margin ps, and $::tech_margin_hold_line_input_ps ps at\
  [llength $line_input_clock_pins] registers behind the line port's inputs"

repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_floor
repair_design -slew_margin 50
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_floor

# Recover power above the tree stage's margin
# Hold and slew repair add SLVT cells, and the slack above 60 ps buys them
# back. Cell sizes stay, as after the tree.
repair_timing -recover_power 100 -setup_margin $::tech_margin_cts_ps -skip_size_down
unset_clock_uncertainty -hold $line_input_clock_pins

# Resize the delay cells once more after design rule repair and recovery
size_line_input_delays "Global route" [expr {$::tech_margin_hold_line_input_ps + 3}]
detailed_placement
check_placement
global_route -end_incremental

# Report timing
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_corners "after repair"

write_guides $build_dir/pnr/8_grt.guide
write_db $build_dir/pnr/8_grt.odb
puts "Global route: wrote $build_dir/pnr/8_grt.odb and 8_grt.guide"

# Write the 500 worst setup endpoints for correlation with extraction
# Repair above kept the constraints' first pick of the reference register:
# with the pick made on the routed tree it took 500 more hold buffers at the
# input ports, which the ECO stage mends on extracted wires with about 70
# cells.
set endpoints_file $build_dir/pnr/8_grt_endpoints.txt
source flow/write_endpoints.tcl
