# SLVT share of the final netlist

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
set ::env(TECH_CORNERS) slow
source $build_dir/tech/setup.tcl
read_db $pnr_dir/final.odb
puts "SLVT: reading $pnr_dir/final.odb"

# Name the fill, decap and tap cells in every flavor
source [file join [file dirname [info script]] netlist_walk.tcl]
set physical [physical_masters]

# Count standard cells, macros and physical cells aside
set cells 0
set slvt 0
set macros 0
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[dict exists $physical $name]} {
    incr skipped
  } else {
    incr cells
    if {[string match $::tech_slvt_pattern $name]} {
      incr slvt
    }
  }
}
puts "SLVT: $cells standard cells counted; $macros macros and $skipped fill, decap and tap cells left out"

if {$cells == 0} {
  puts "FAIL slvt_share: no standard cell in $pnr_dir/final.odb"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set limit [expr {100.0 * $::tech_slvt_limit}]
set line [format "slvt_share: %.2f%% (%d of %d cells match %s), limit %.0f%%" $share $slvt $cells $::tech_slvt_pattern $limit]
if {$share <= $limit} {
  puts "PASS $line"
} else {
  puts "FAIL $line"
  exit 1
}
