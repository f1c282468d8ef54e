# Timing ECO on the routed block

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/10_fill.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Extract the routed wires with the kit's rules
# Each corner reads the file, so that the fast corner's hold is timed on
# these wires too.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/pnr/eco.spef
foreach corner $::tech_corners {
  read_spef -corner $corner $build_dir/pnr/eco.spef
}

proc report_corners {stage} {
  set worst ""
  foreach corner $::tech_corners {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    puts [format "ECO: %s %s, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $corner \
      $setup [total_negative_slack -max -scene $corner] $hold [total_negative_slack -min -scene $corner]]
    set worst [tcl::mathfunc::min {*}$worst $setup $hold]
  }
  return $worst
}

# Stop where nothing misses
# The hold margin is small: these parasitics are the final ones.
set hold_margin 3
set fill_cells {}
foreach master [concat $::tech_decaps $::tech_fillers] {
  foreach flavor {L R SL} {
    lappend fill_cells [regsub {_L$} $master "_$flavor"]
  }
}
if {[report_corners "before repair"] >= $hold_margin} {
  write_db $build_dir/pnr/final.odb
  write_def $build_dir/pnr/final.def
  write_verilog -remove_cells $fill_cells $build_dir/pnr/final.v
  puts "ECO: nothing to repair; wrote the filled layout as $build_dir/pnr/final.odb, final.def and final.v"
  exit 0
}

# Note each cell's master and placement status
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair on the routed block
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# Legalize the new and resized cells alone
# Every other cell is locked, so that the routed wires keep their pins.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
puts "ECO: $changed new or resized cells"
detailed_placement
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $entry 1]
  }
}
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $build_dir/pnr/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO: $violations routing violations left"

# Fill again
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $build_dir/pnr/eco_fill_drc.rpt
set violations [expr {$violations + [detailed_route_num_drvs]}]

# Time the new wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/pnr/eco.spef
foreach corner $::tech_corners {
  read_spef -corner $corner $build_dir/pnr/eco.spef
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_corners "after repair"

# Write the final database, DEF and netlist
write_db $build_dir/pnr/final.odb
write_def $build_dir/pnr/final.def
write_verilog -remove_cells $fill_cells $build_dir/pnr/final.v
puts "ECO: wrote $build_dir/pnr/final.odb, final.def and final.v"

if {$violations > 0} {
  error "ECO: $violations routing violations remain"
}
