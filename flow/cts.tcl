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

# Reorder each scan chain by clock leaf
# A shift path is a bare wire from one flip-flop's output to the next one's
# scan input, so it misses hold wherever the next flip-flop's clock comes
# later. Stitched by placement alone, most neighbours hang on different
# leaves of the tree, and behind different clock gates, and hold repair
# put a delay cell on most scan inputs. Each chain keeps its flip-flops and
# its last flip-flop, which is never a synchronizer's first stage, and is
# stitched again so that flip-flops of one leaf net follow each other.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }

  # Look behind the buffers and inverter pairs that repair put on the output
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set next [chain_next [[$inst findITerm Y] getNet]]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}

set hops_before 0
set hops_after 0
set reordered 0
set stitched 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }

  # Walk the chain from its input buffer
  set head_net [$port getNet]
  set buffer [[lindex [$head_net getITerms] 0] getInst]
  if {![string match SDF* [[$buffer getMaster] getName]]} {
    set head_net [[$buffer findITerm Y] getNet]
  }
  set chain {}
  set net $head_net
  while {[set flop [chain_next $net]] ne "NULL"} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] < 2} {
    error "Clock tree: scan chain $index has [llength $chain] flip-flops"
  }

  # Pull flip-flops of the same leaf forward
  # A flip-flop up to 64 places further on in placement order that shares
  # the current one's leaf net comes next, so the chain stays local.
  set last [lindex $chain end]
  set remaining [lrange $chain 0 end-1]
  set leaf [dict create]
  foreach flop $remaining {
    dict set leaf $flop [[$flop findITerm CLK] getNet]
  }
  set order [list [lindex $remaining 0]]
  set remaining [lrange $remaining 1 end]
  while {[llength $remaining] > 0} {
    set current_leaf [dict get $leaf [lindex $order end]]
    set pick 0
    set window [expr {min(64, [llength $remaining])}]
    for {set k 0} {$k < $window} {incr k} {
      if {[dict get $leaf [lindex $remaining $k]] eq $current_leaf} {
        set pick $k
        break
      }
    }
    lappend order [lindex $remaining $pick]
    set remaining [lreplace $remaining $pick $pick]
  }
  lappend order $last

  # Count the hops between leaves, then stitch
  foreach list [list $chain $order] counter {hops_before hops_after} {
    for {set k 1} {$k < [llength $list]} {incr k} {
      if {[[[lindex $list $k] findITerm CLK] getNet] ne [[[lindex $list [expr {$k - 1}]] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }
  set net $head_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  incr reordered
  incr stitched [llength $order]
}
# Count the scan flip-flops, leaving out the spares, whose clock is tied
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  error "Clock tree: the scan chains hold $stitched of $scan_flops scan flip-flops"
}
puts "Clock tree: $reordered scan chains stitched again by leaf, $hops_before hops between leaves before, $hops_after after"

# Repair hold at both corners
# The margin covers the step from estimated to extracted wires; the macros'
# own 50 ps hold is in their Liberty. Hold cells may not take setup slack
# below the worst slack before them. With the stage margin as the floor the
# repair put 96 ps of delay cells on the input net of line_req_ready, whose
# short branches miss hold, and took its long branch to +66 ps.
set hold_margin 10
set hold_setup_floor [expr {max($::tech_margin_cts_ps, [worst_slack -max -scene slow])}]
source flow/line_inputs.tcl
size_line_input_delays "Clock tree" [expr {$::tech_margin_hold_line_input_ps + 3}]
puts [format "Clock tree: repairing hold with a margin of %d ps, keeping setup at %.1f ps" $hold_margin $hold_setup_floor]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_floor

# Recover power above the stage margin
# Where the tree meets the margin, no setup repair runs, and the SLVT cells
# and buffers of placement's repair stay. With spares added that left
# 131 uW more leakage than release 1.1, whose tree stage did repair setup.
# Recovery comes after hold repair, whose cells take setup slack too. It
# swaps thresholds but keeps cell sizes: downsized drivers on long nets
# took the global routes' slack up to 64 ps below sign-off's.
puts "Clock tree: recovering power above $::tech_margin_cts_ps ps"
repair_timing -recover_power 100 -setup_margin $::tech_margin_cts_ps -skip_size_down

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
