# Setup margin of a layout stage

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set stage [expr {[info exists ::env(MARGIN_STAGE)] ? $::env(MARGIN_STAGE) : ""}]
source $build_dir/tech/setup.tcl
if {"slow" ni $::tech_corners} {
  puts "FAIL margin: TECH_CORNERS ($::tech_corners) leaves out the slow corner"
  exit 1
}

# Time the stage's database as the stage does
# After placement the clocks are ideal; after the clock tree they are
# propagated, and the port budgets count from the built tree.
switch -- $stage {
  place {
    set database $pnr_dir/6_place.odb
    set margin $::tech_margin_place_ps
    read_db $database
    read_sdc $flow_sdc
  }
  cts {
    set database $pnr_dir/7_cts.odb
    set margin $::tech_margin_cts_ps
    read_db $database
    set ::clock_tree_built 1
    read_sdc $flow_sdc
    set_propagated_clock [all_clocks]
  }
  default {
    puts "FAIL margin: MARGIN_STAGE is '$stage'; set it to place or cts"
    exit 1
  }
}
puts "Margin: timing $database with $flow_sdc, corners $::tech_corners"
estimate_parasitics -placement

# The corners read choose the register that the port budgets count from, so
# this session reads every corner of TECH_CORNERS as the stages do; the slow
# corner is judged.
if {[llength $::tech_corners] > 1} {
  report_checks -path_delay max -digits 1 -scenes slow
  set wns [worst_slack -max -scene slow]
} else {
  report_checks -path_delay max -digits 1
  set wns [worst_slack -max]
}
if {![string is double -strict $wns] || abs($wns) > 1e6} {
  puts "FAIL margin_$stage: no timed setup path in $database"
  exit 1
}
set line [format "margin_%s: setup WNS %+.1f ps at the slow corner, at least %+d ps" $stage $wns $margin]
if {$wns >= $margin} {
  puts "PASS $line"
} else {
  puts "FAIL $line"
  exit 1
}
