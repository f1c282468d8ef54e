# Starting utilization of the floorplan

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
set ::env(TECH_CORNERS) slow
source $build_dir/tech/setup.tcl
read_db $pnr_dir/1_floorplan.odb
puts "Utilization: reading $pnr_dir/1_floorplan.odb"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Name the tap, fill and decap cells
source [file join [file dirname [info script]] netlist_walk.tcl]
set physical [physical_masters]

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![dict exists $physical [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Utilization: %d cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um" \
  $cells $cell_area $macros $macro_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# Compare with the target of 52%, within one point above it
# The outline was sized for the target at RTL freeze and stays fixed, so a
# netlist that needs less area leaves the core emptier, not the outline
# smaller.
set target 52.0
set tolerance 1.0
if {$cells == 0 || $core_area <= 0} {
  puts "FAIL utilization: no cells or no core in $pnr_dir/1_floorplan.odb"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "utilization: %.2f%% of the frozen outline's core, target at most %.0f%% within %.0f point" $utilization $target $tolerance]
if {$utilization <= $target + $tolerance} {
  puts "PASS $line"
} else {
  puts "FAIL $line"
  exit 1
}
