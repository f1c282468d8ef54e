# Filler and decap cells

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/9_route.odb

set block [ord::get_db_block]

# Fill every row, decaps first
# The placer takes the widest cell that fits each gap, so decaps fill all
# gaps of 0.216 um and more and the fillers the rest. Each gap takes the
# threshold flavor of its neighbours, so every flavor of the setup's LVT
# fill cells is offered.
set fill_cells {}
foreach master [concat $::tech_decaps $::tech_fillers] {
  foreach flavor {L R SL} {
    lappend fill_cells [regsub {_L$} $master "_$flavor"]
  }
}
filler_placement -prefix FILLER_ $fill_cells
global_connect

# Check that no row has a gap left
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set filled 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
      incr filled [expr {[$cell xMax] - [$cell xMin]}]
    }
  }
  if {$filled != [$box xMax] - [$box xMin]} {
    incr gaps
  }
}
puts "Fill: [llength [$block getRows]] rows, $gaps with a gap"
check_placement

# Check the fill against the wires
# Decaps carry M1 shapes inside the cell, which could come too near an M1
# pin patch of the router.
detailed_route -check_only -output_drc $build_dir/pnr/10_fill_drc.rpt
set violations [detailed_route_num_drvs]
puts "Fill: $violations routing violations with fill"

# Count the fill
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] >= 0} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts [format "  %-24s %6d" $master $count]
}

# Write the filled database
write_db $build_dir/pnr/10_fill.odb
puts "Fill: wrote $build_dir/pnr/10_fill.odb"

if {$gaps > 0 || $violations > 0} {
  error "Fill: $gaps rows keep a gap and $violations routing violations remain"
}
