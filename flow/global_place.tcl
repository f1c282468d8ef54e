# Global placement

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/3_scan_swap.odb
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find each lane's read return registers from the read data pins
set lane_bits 72
set lane_registers [dict create]
set lane_pins [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^line_rd_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set lane [expr {$bit / $lane_bits}]
  dict lappend lane_pins $lane [[$bterm getBBox] xCenter]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
      dict lappend lane_registers $lane $inst
    }
  }
}
if {[dict size $lane_registers] != 8} {
  error "Global placement: found read return registers of [dict size $lane_registers] lanes, expected 8"
}

# Keep the read return registers over their pins
# Placed freely, lane 0's registers drifted toward the read datapath's middle
# in release 1.1, and their port buffers drove long wires whose slack on the
# global routes lay up to 55 ps below sign-off's. The boxes are removed after
# global placement, so that the spare cells, repair and the clock tree place
# around these registers as around any other.
set side 2.0
set depth 8.0
set core [$block getCoreArea]
set regions {}
foreach lane [lsort -integer [dict keys $lane_registers]] {
  set xs [dict get $lane_pins $lane]
  set x0 [expr {max([$core xMin], round([tcl::mathfunc::min {*}$xs] - $side * $dbu))}]
  set x1 [expr {min([$core xMax], round([tcl::mathfunc::max {*}$xs] + $side * $dbu))}]
  set y0 [$core yMin]
  set y1 [expr {$y0 + round($depth * $dbu)}]
  set region [odb::dbRegion_create $block read_lane_$lane]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region read_lane_$lane]
  set registers [lsort -unique [dict get $lane_registers $lane]]
  foreach inst $registers {
    $group addInst $inst
  }
  lappend regions $region
  puts [format "Global placement: lane %d, %d read return registers within x %.2f to %.2f um, y %.2f to %.2f um" \
    $lane [llength $registers] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Keep the derivative's tag and valid return registers over their pins
# Placed freely in the derivative, they and the tracker's 64 entries drifted
# to the west centre, 134 um from the tag pins, against the zones that put
# the entries under the east column. Release 2.1 keeps its own placement,
# which has them beside their pins without a box.
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
if {$top ne "bathinda_dma"} {
  set tag_registers {}
  set tag_x {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^line_rd_(tag\[\d+\]|valid)$} [$bterm getName]]} {
      continue
    }
    lappend tag_x [[$bterm getBBox] xCenter]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
        lappend tag_registers $inst
      }
    }
  }
  set tag_registers [lsort -unique $tag_registers]
  if {[llength $tag_registers] == 0} {
    error "Global placement: found no tag or valid return registers"
  }
  set x0 [expr {max([$core xMin], round([tcl::mathfunc::min {*}$tag_x] - $side * $dbu))}]
  set x1 [expr {min([$core xMax], round([tcl::mathfunc::max {*}$tag_x] + $side * $dbu))}]
  set y0 [$core yMin]
  set y1 [expr {$y0 + round($depth * $dbu)}]
  set region [odb::dbRegion_create $block read_tag]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region read_tag]
  foreach inst $tag_registers {
    $group addInst $inst
  }
  lappend regions $region
  puts [format "Global placement: %d tag and valid return registers within x %.2f to %.2f um" \
    [llength $tag_registers] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

# Place timing- and routability-driven
# The density stays near the rows' own fill, so the macro channels keep room
# for the hold buffers that come with the clock tree.
# PLACE_SEED draws another placement, to judge how far the figures of the
# flow move with the draw; the release takes the placer's own draw.
set seed_option {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set seed_option [list -random_seed $::env(PLACE_SEED)]
}
puts "Global placement: starting [expr {$seed_option eq {} ? {with the placer's own draw} : "with seed $::env(PLACE_SEED)"}]"
global_placement -timing_driven -routability_driven -density 0.65 {*}$seed_option

# Remove the boxes
foreach region $regions {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Report timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build_dir/pnr/4_gplace.odb
puts "Global placement: wrote $build_dir/pnr/4_gplace.odb"
