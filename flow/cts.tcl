# Clock tree synthesis

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/6_place.odb
read_sdc $flow_sdc

set block [ord::get_db_block]

# Count cells as placed
set placed_counts [dict create]
foreach inst [$block getInsts] {
  dict incr placed_counts [[$inst getMaster] getName]
}

# Buffer the ports
# Sign-off wants a buffer between each switching port and its logic; the
# clock ports get theirs from the tree. The buffers are LVT BUFx2, since
# the command's own pick is the SLVT delay cell HB1xp67.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# Keep each port's own net untouched
# Setup repair took the buffer off rst_n, a port timed by set_max_delay, and
# wired the port to its logic again. A net marked do-not-touch keeps its
# buffer, while repair still works on the nets behind it.
set held_nets 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk mmu_clk}} {
    continue
  }
  $net setDoNotTouch 1
  incr held_nets
}
puts "Clock tree: $held_nets port nets kept as they are"

# Build the trees
# Skew is bounded at 30 ps, the spread allowed to the port registers around
# their mean; unbounded, the builder spends skew on timing. The macros'
# clock pins stay on the tree: the builder put them within 8 ps of the
# registers' mean, where taking them off and hanging each on a buffer beside
# a leaf left them up to 23 ps late. The clock gates that the builder
# resizes take LVT like the buffers, so that the tree tracks across corners.
puts "Clock tree: building"
set other_gates {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set_dont_use $other_gates
clock_tree_synthesis \
  -root_buf $::tech_clock_root_buffer \
  -buf_list $::tech_clock_buffers \
  -max_skew 30
unset_dont_use $other_gates
report_cts

# Time the ports against the tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree is built. The ideal-clock port
# delays go first, because a port set with -add_delay would otherwise keep
# its old delay beside the new one.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::tech_corners {
  puts [format "Clock tree: %s before repair, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# Repair design rules
puts "Clock tree: repairing design rules"
repair_design

# Repair setup only where the stage margin is missed
# Called on a block that meets the margin, setup repair still trades slack
# for area and leakage down to about the margin: it resized 6,134 cells,
# most of them smaller or to a slower threshold, and took the slow corner
# from +149 to +99 ps.
set setup_wns [worst_slack -max -scene slow]
if {$setup_wns < $::tech_margin_cts_ps} {
  puts "Clock tree: repairing setup with a margin of $::tech_margin_cts_ps ps"
  repair_timing -setup -setup_margin $::tech_margin_cts_ps
} else {
  puts [format "Clock tree: setup %.1f ps meets the margin of %d ps; no setup repair" $setup_wns $::tech_margin_cts_ps]
}

# Repair hold at both corners
# The margin covers the step from estimated to extracted wires; the macros'
# own 50 ps hold is in their Liberty. Hold cells may not take setup slack
# below the worst slack before them. With the stage margin as the floor the
# repair put 96 ps of delay cells on the input net of line_req_ready, whose
# short branches miss hold, and took its long branch to +66 ps.
set hold_margin 10
set hold_setup_floor [expr {max($::tech_margin_cts_ps, [worst_slack -max -scene slow])}]
puts [format "Clock tree: repairing hold with a margin of %d ps, keeping setup at %.1f ps" $hold_margin $hold_setup_floor]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_floor

# Legalize
detailed_placement
check_placement -verbose

# Report timing at each corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
foreach corner $::tech_corners {
  report_clock_latency -scenes $corner -digits 1
  puts [format "Clock tree: %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# Measure port registers and macros against the mean arrival
# An arrival is midway between the early and the late edge, as the port
# budgets take it. Scan and reset ports are left out, since func mode holds
# the scan controls and the resets only reach synchronizers.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc instance_name {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [instance_name $pin] $pin
}
set data_ports [get_ports {line_* cmd_* cpl_* mmu_req_* mmu_rsp_*}]
set port_registers [dict create]
foreach end [find_timing_paths -from $data_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set inst [instance_name [get_property $end endpoint]]
  if {[dict exists $register_clock_pins $inst]} {
    dict set port_registers $inst [dict get $register_clock_pins $inst]
  }
}
foreach end [find_timing_paths -to $data_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set inst [instance_name [get_property $end startpoint]]
  if {[dict exists $register_clock_pins $inst]} {
    dict set port_registers $inst [dict get $register_clock_pins $inst]
  }
}
puts "Clock tree: [dict size $port_registers] registers on port paths"

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend macro_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}

foreach clock {clk mmu_clk} {
  foreach corner $::tech_corners {
    set mean [mean_clock_arrival $clock $corner]
    foreach group {port macro} {
      set worst 0.0
      set worst_name ""
      set count 0
      set pins [expr {$group eq "port" ? [dict values $port_registers] : $macro_clock_pins}]
      foreach pin $pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival eq ""} {
          continue
        }
        incr count
        if {abs($arrival - $mean) > abs($worst)} {
          set worst [expr {$arrival - $mean}]
          set worst_name [get_full_name $pin]
        }
      }
      if {$count > 0} {
        puts [format "Clock tree: %s at %s, mean arrival %.1f ps, %d %s clock pins, farthest %+.1f ps (%s)" \
          $clock $corner $mean $count $group $worst $worst_name]
      }
    }
  }
}

# Count the buffers, delay cells and clock gates that this stage added
# Logic cells only change size or threshold here, so they are left out.
set counts [dict create]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  dict incr counts [$master getName]
  if {[string match $::tech_slvt_pattern [$master getName]]} {
    incr slvt
  }
}
puts "Clock tree: buffers, delay cells and clock gates added"
foreach master [lsort [dict keys $counts]] {
  if {![regexp {^(BUF|HB|ICG|CKINV)} $master]} {
    continue
  }
  set added [expr {[dict get $counts $master] - ([dict exists $placed_counts $master] ? [dict get $placed_counts $master] : 0)}]
  if {$added != 0} {
    puts [format "  %-24s %+6d" $master $added]
  }
}
report_design_area
set slvt_share [expr {double($slvt) / $cells}]
puts [format "Clock tree: %d cells, %d SLVT cells (%.1f%%)" $cells $slvt [expr {100 * $slvt_share}]]
if {$slvt_share > $::tech_slvt_limit} {
  error [format "Clock tree: SLVT share %.1f%% is over the limit of %.0f%%" \
    [expr {100 * $slvt_share}] [expr {100 * $::tech_slvt_limit}]]
}

write_db $build_dir/pnr/7_cts.odb
puts "Clock tree: wrote $build_dir/pnr/7_cts.odb"
