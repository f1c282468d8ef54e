# Detailed placement and timing repair

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/5_stitch.odb
read_sdc $flow_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the keep-outs of the macros
# A macro keeps its halo on every side and 2 um more on its pin side, so
# that a cluster in a pin channel leaves the pins' own tracks to the hold
# buffers. The channels hold registers, so a cluster may stand in one.
set pin_channel 2.0
set core [$block getCoreArea]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [[$inst getHalo] xMin]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set west [expr {[tcl::mathfunc::min {*}$pin_x] < ([$box xMin] + [$box xMax]) / 2}]
  set channel [expr {round($pin_channel * $dbu)}]
  lappend keep_outs [list \
    [expr {[$box xMin] - $halo - ($west ? $channel : 0)}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo + ($west ? 0 : $channel)}] [expr {[$box yMax] + $halo}]]
}

# Find the MMU clock's registers
# Before the tree, mmu_clk reaches them directly or through clock gates.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}
set mmu_registers {}
foreach inst [clock_sinks [[$block findBTerm mmu_clk] getNet]] {
  set box [$inst getBBox]
  lappend mmu_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $mmu_registers] < 2} {
  error "Placement: found [llength $mmu_registers] registers on mmu_clk"
}

# Place the spare clusters
# Clusters stand at the centres of an 8 by 4 grid over the core, and two
# more among the MMU clock's registers, at the middle of each half of them
# by height.
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set centres {}
set columns 8
set grid_rows 4
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    lappend centres [format c%02d [expr {$column * $grid_rows + $row}]] \
      [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
  }
}
set mmu_registers [lsort -integer -index 1 $mmu_registers]
set half [expr {[llength $mmu_registers] / 2}]
foreach name {m0 m1} part [list [lrange $mmu_registers 0 [expr {$half - 1}]] [lrange $mmu_registers $half end]] {
  lappend centres $name [median [lmap point $part {lindex $point 0}]] [median [lmap point $part {lindex $point 1}]]
}

# Pack a cluster's cells into four rows
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set cluster_rows 4
set cells {}
dict for {master count} $::tech_spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells $master $index
  }
}
set row_widths [lrepeat $cluster_rows 0]
set offsets {}
foreach {master index} $cells {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lappend offsets [lindex $row_widths $row] [expr {$row * $row_height}]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[$db findMaster $master] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$cluster_rows * $row_height}]

# Move a cluster sideways off the keep-outs
# Positions are tried in order of distance, a step in y counting twice a
# step in x, so that a cluster stays in the rows beside a macro.
proc free_spot {x y} {
  set step_x [expr {10 * $::site_width}]
  set best ""
  for {set i 0} {$i <= 100} {incr i} {
    for {set j 0} {$j <= 40} {incr j} {
      foreach {sign_x sign_y} {1 1 1 -1 -1 1 -1 -1} {
        set x0 [expr {$x + $sign_x * $i * $step_x - $::cluster_width / 2}]
        set y0 [expr {$y + $sign_y * $j * $::row_height - $::cluster_height / 2}]
        set cost [expr {$i * $step_x + 2 * $j * $::row_height}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        set x1 [expr {$x0 + $::cluster_width}]
        set y1 [expr {$y0 + $::cluster_height}]
        if {$x0 < [$::core xMin] || $y0 < [$::core yMin] || $x1 > [$::core xMax] || $y1 > [$::core yMax]} {
          continue
        }
        set clear 1
        foreach box $::keep_outs {
          lassign $box bx0 by0 bx1 by1
          if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $cost $x0 $y0]
        }
      }
    }
  }
  if {$best eq ""} {
    error "Placement: no room for a spare cluster near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
  }
  return [lrange $best 1 2]
}

# Create the clusters with every input tied low
set spares {}
set tie_master [$db findMaster [lindex $::tech_tie_low 0]]
foreach {cluster x y} $centres {
  lassign [free_spot $x $y] x0 y0
  set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / $row_height) * $row_height}]
  set instances {}
  foreach {master index} $cells {dx dy} $offsets {
    set kind [string tolower [lindex [split $master _] 0]]
    set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_${kind}_$index"]
    $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
    $inst setPlacementStatus PLACED
    lappend instances $inst
  }
  set ties [lmap inst $instances {expr {[$inst getMaster] eq $tie_master ? $inst : [continue]}}]
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm [lindex $::tech_tie_low 1]] connect $net
    lappend tie_nets $net
  }
  set count 0
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect [lindex $tie_nets [expr {$count % [llength $tie_nets]}]]
        incr count
      }
    }
  }
  lappend spares {*}$instances
  puts [format "Placement: spare cluster %s at %.2f %.2f um, %d cells, %d inputs tied" $cluster \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $instances] $count]
}
puts "Placement: [llength $spares] spare cells in [expr {[llength $centres] / 3}] clusters"

# Legalize the scan enable tree and the spares
detailed_placement

# Fix the spares and keep them out of repair
# The spare flip-flops are fixed but not marked do-not-touch, because the
# tree builder stops on a register marked that way.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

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

# The line port's handshakes have a reset synchronizer of their own, whose
# output reaches only their three gates, and keep it.
set gated_ports {cmd_ready cpl_valid}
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
