# Detailed placement and timing repair

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/5_stitch.odb
read_sdc $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Legalize the scan enable tree
detailed_placement

# Give the reset-gated handshake outputs a reset branch of their own
# Each of these ports is an AND or NOR of its unit's handshake and the core
# reset. Repair otherwise hangs the port gates deep in the reset tree that it
# builds for the flip-flops, so that a port path crosses buffers loaded with
# dozens of reset pins. The gates move onto one inverter and one buffer
# beside the reset multiplexer, and the multiplexer's own net, which then
# holds only these two and the roots of the flip-flop tree, is kept out of
# repair so that the branches stay on it.
proc is_buffer_or_inverter {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc reset_sources {iterm} {
  set sources {}
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lappend sources [list $net $inverted]
    set inst [$driver getInst]
    if {![is_buffer_or_inverter $inst]} {
      break
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $sources
}

set gated_ports {cmd_ready cpl_valid line_req_valid line_rd_ready line_wr_valid}
set gate_inputs {}
foreach name $gated_ports {
  # Step back over the buffers and inverter pairs that global placement put
  # between gate and port
  set port_net [[$block findBTerm $name] getNet]
  set gate [[$port_net getFirstOutput] getInst]
  while {[is_buffer_or_inverter $gate]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend gate_inputs [list $name $iterm [reset_sources $iterm]]
    }
  }
}

# Find the net nearest the multiplexer that every port gate reaches
# Timing-driven global placement has already buffered the reset, so the
# search starts from the far end of each chain of buffers and inverters.
set reset_net ""
foreach entry $gate_inputs {
  foreach source [lreverse [lindex $entry 2]] {
    set net [lindex $source 0]
    set reached {}
    foreach other $gate_inputs {
      foreach other_source [lindex $other 2] {
        if {[lindex $other_source 0] eq $net} {
          lappend reached [lindex $other 0]
        }
      }
    }
    if {[llength [lsort -unique $reached]] == [llength $gated_ports]} {
      set reset_net $net
      break
    }
  }
  if {$reset_net ne ""} {
    break
  }
}
if {$reset_net eq ""} {
  error "Placement: no reset net reaches all of $gated_ports"
}
set reset_driver [$reset_net getFirstOutput]
set reset_box [[$reset_driver getInst] getBBox]
puts "Placement: port gates reached from [$reset_net getName], driven by [[$reset_driver getInst] getName]"

# Add the inverter and the buffer beside the reset multiplexer
set branch_nets [dict create]
foreach {inverted master name} {0 BUFx4_ASAP7_75t_L port_reset 1 INVx4_ASAP7_75t_L port_reset_n} {
  set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_driver]
  $cell setLocation [$reset_box xMax] [$reset_box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $reset_net
  set net [odb::dbNet_create $block $name]
  [$cell findITerm Y] connect $net
  dict set branch_nets $inverted $net
}

# Move each port gate's reset pin onto its branch
foreach entry $gate_inputs {
  lassign $entry name iterm sources
  foreach source $sources {
    lassign $source net inverted
    if {$net eq $reset_net} {
      $iterm disconnect
      $iterm connect [dict get $branch_nets $inverted]
      puts "Placement: $name gate [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[dict get $branch_nets $inverted] getName]"
    }
  }
}
$reset_net setDoNotTouch 1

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
