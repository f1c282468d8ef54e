# Floorplan and scan check

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build_dir/pnr/6_place.def"}]
set netlist "$build_dir/synth/$top.v"

source [file join [file dirname [info script]] netlist_walk.tcl]
read_layout $build_dir $layout
puts "Check: reading $layout"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Check the outline and the starting utilization
# Each outline is sized for 52% and stays fixed from its design's RTL
# freeze, so a later netlist must need no more than that. One that needs
# less leaves the outline as it is.
set area 0.0
set instances 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S} $line -> name]} {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr instances
    }
  }
}
close $handle
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
result [expr {$instances > 0 && $utilization <= 52.05}] utilization \
  [format "%.2f%% of the core for %d instances of the netlist, at most the 52%% that the outline was sized for" $utilization $instances]
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 2.0) < 0.01}] outline [format "core %.3f x %.3f um, ratio %.3f" $core_width $core_height $ratio]

# Check the macros by instance name
# In bathinda_dma_large the IOTLB macros share the staging macros' master,
# so the groups are told apart by name.
set macros {}
set groups [dict create staging {} iotlb {} context {} other {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[regexp {g_lane\\?\[\d+\\?\][./]u_ram[./]u_macro$} $name]} {
    dict lappend groups staging $name
  } elseif {[regexp {g_way\\?\[\d+\\?\][./]u_(tag|ppn)_ram[./]u_macro$} $name]} {
    dict lappend groups iotlb $name
  } elseif {[regexp {g_bank\\?\[\d+\\?\][./]u_ram[./]u_macro$} $name]} {
    dict lappend groups context $name
  } else {
    dict lappend groups other $name
  }
}
set counts [lmap group {staging iotlb context other} {llength [dict get $groups $group]}]
result [expr {$counts eq {8 8 4 0}}] macro_count [format "%d macros: %d staging, %d IOTLB and %d context by instance name%s" \
  [llength $macros] {*}[lrange $counts 0 2] \
  [expr {[lindex $counts 3] ? ", and [lindex $counts 3] in no group, such as [lindex [dict get $groups other] 0]" : ""}]]

set bad_orient {}
set bad_place {}
set overlaps {}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_place $name
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps "$name $other_name"
    }
  }
  lappend boxes [list $name $box]
}
result [expr {[llength $bad_orient] == 0}] macro_orientation \
  [expr {[llength $bad_orient] ? "not R0 or MY: [join $bad_orient {, }]" : "all R0 or MY"}]
result [expr {[llength $bad_place] == 0 && [llength $overlaps] == 0}] macro_placement \
  [expr {[llength $bad_place] + [llength $overlaps] ? "unfixed or outside the core: $bad_place, overlapping: $overlaps" \
    : "fixed inside the core, no overlaps"}]

# Check the keep-outs
# Each macro needs a halo of at least 1 um, with no row and no cell inside it.
set halo_min [expr {round(1.0 * $dbu)}]
set missing {}
set intruders {}
set keepouts {}
foreach inst $macros {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL" || [$halo xMin] < $halo_min || [$halo yMin] < $halo_min
      || [$halo xMax] < $halo_min || [$halo yMax] < $halo_min} {
    lappend missing [$inst getName]
    continue
  }
  lappend keepouts [list [$inst getName] \
    [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend intruders "row [$row getName] in $name"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
result [expr {[llength $missing] == 0 && [llength $intruders] == 0}] keepouts \
  [expr {[llength $missing] + [llength $intruders] ? "missing: $missing; inside: [lrange $intruders 0 4]" \
    : "[llength $keepouts] halos of 1 um or more, free of rows and cells"}]

# Check that every port lies on its side
proc expected_side {name} {
  switch -glob -- $name {
    line_* { return south }
    cmd_* - cpl_* { return west }
    mmu_* { return east }
    clk - rst_n - scan_* { return north }
    default { return "" }
  }
}
set misplaced {}
set high_pins {}
set lane_spans [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  set side [expected_side $name]
  set net [$term getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply} {
        if {[[$box getTechLayer] getName] ne [lindex $::tech_power_layers end]} {
          lappend high_pins "$name on [[$box getTechLayer] getName]"
        }
        continue
      }
      if {$level < 1 || $level > 7} {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
      set at [switch -- $side {
        south { expr {[$box yMin] == [$die yMin]} }
        north { expr {[$box yMax] == [$die yMax]} }
        west { expr {[$box xMin] == [$die xMin]} }
        east { expr {[$box xMax] == [$die xMax]} }
        default { expr 0 }
      }]
      if {!$at} {
        lappend misplaced "$name (expected [expr {$side eq "" ? "no port" : $side}])"
      }
      if {[regexp {^line_(rd_data|wr_data|wr_be)\\?\[(\d+)\\?\]$} $name -> bus bit]} {
        set lane [expr {$bus eq "wr_be" ? $bit / 8 : $bit / 72}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {![dict exists $lane_spans $lane]} {
          dict set lane_spans $lane [list $x $x]
        }
        lassign [dict get $lane_spans $lane] low high
        dict set lane_spans $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their side, such as [lrange $misplaced 0 4]" \
    : "[llength [$block getBTerms]] ports on their sides"}]
set disordered {}
for {set lane 1} {$lane < 8} {incr lane} {
  if {![dict exists $lane_spans $lane] || ![dict exists $lane_spans [expr {$lane - 1}]]
      || [lindex [dict get $lane_spans [expr {$lane - 1}]] 1] >= [lindex [dict get $lane_spans $lane] 0]} {
    lappend disordered $lane
  }
}
result [expr {[dict size $lane_spans] == 8 && [llength $disordered] == 0}] lane_order \
  [expr {[llength $disordered] ? "lanes out of order or mixed: $disordered" : "8 lanes of line data in order from west to east"}]

# Check the routing layers
set signal_top [lindex $::tech_route_layers end]
set clock_top [lindex $::tech_clock_layers end]
set settings_ok [expr {$signal_top in {M1 M2 M3 M4 M5 M6 M7} && $clock_top in {M1 M2 M3 M4 M5 M6 M7}}]
set detail "signals up to $signal_top and clocks up to $clock_top in the setup"
if {[file extension $layout] ne ".def"} {
  set settings_ok [expr {$settings_ok && [$block getMaxRoutingLayer] <= 7 && [$block getMaxLayerForClock] <= 7}]
  append detail ", routing level [$block getMaxRoutingLayer] in the database"
}
result [expr {$settings_ok && [llength $high_pins] == 0}] routing_layers \
  [expr {[llength $high_pins] ? "$detail; pins on the wrong layer: [lrange $high_pins 0 4]" : "$detail; signal pins on M1 to M7, supply pins on [lindex $::tech_power_layers end]"}]

# Trace the scan chains

# Follow a net through buffers to scan inputs and scan outputs
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst]} {
      set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

# Leave out the spare flip-flops whose clock pin is still tied
set scan_flops [dict create]
set async_flops 0
set idle_spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set root [clock_root [$inst findITerm CLK] is_buffer]
    if {$root eq "" && [string match spare_* [$inst getName]]} {
      incr idle_spares
      continue
    }
    dict set scan_flops $inst $root
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
    incr async_flops
  }
}
result [expr {$async_flops == 18}] non_scan "$async_flops flip-flops without scan, 18 expected (the stages of nine reset synchronizers)"

set seen [dict create]
set chain_errors {}
set lengths [dict create clk {} mmu_clk {}]
for {set index 0} {$index < 16} {incr index} {
  set expected_domain [expr {$index == 15 ? "mmu_clk" : "clk"}]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_errors "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_errors "chain $index forks or breaks after $length flip-flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]" && $target ne "scan_out\\\[$index\\\]"} {
        lappend chain_errors "chain $index ends on $target"
      }
      break
    }
    if {[dict exists $seen $target]} {
      lappend chain_errors "chain $index meets [$target getName] a second time"
      break
    }
    dict set seen $target $index
    set domain [expr {[dict exists $scan_flops $target] ? [dict get $scan_flops $target] : ""}]
    if {$domain ne $expected_domain} {
      lappend chain_errors "chain $index holds [$target getName] on '$domain'"
    }
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_errors "chain $index stops at [$target getName]"
      break
    }
  }
  if {$last ne ""} {
    lassign [driver [[$last findITerm D] getNet]] kind source
    while {$kind eq "pin" && ![dict exists $scan_flops [$source getInst]] && [is_buffer [$source getInst]]} {
      lassign [driver [[lindex [signal_pins [$source getInst] INPUT] 0] getNet]] kind source
    }
    if {$kind eq "pin" && [dict exists $scan_flops [$source getInst]]
        && [dict get $scan_flops [$source getInst]] ne $expected_domain} {
      lappend chain_errors "chain $index ends on the synchronizer first stage [$last getName]"
    }
  }
  dict lappend lengths $expected_domain $length
  puts [format "Check: chain %2d on %-7s %5d flip-flops" $index $expected_domain $length]
}
set unchained [expr {[dict size $scan_flops] - [dict size $seen]}]
result [expr {[llength $chain_errors] == 0 && $unchained == 0}] scan_chains \
  [expr {[llength $chain_errors] + $unchained ? "$unchained scan flip-flops in no chain; [lrange $chain_errors 0 4]" \
    : "16 chains from scan_in to scan_out hold all [dict size $scan_flops] scan flip-flops; $idle_spares spare flip-flops with a tied clock in none"}]
set core_lengths [lsort -integer [dict get $lengths clk]]
result [expr {[llength $core_lengths] == 15 && [lindex $core_lengths end] - [lindex $core_lengths 0] <= 1
    && [llength [dict get $lengths mmu_clk]] == 1}] scan_balance \
  "clk chains of [lindex $core_lengths 0] to [lindex $core_lengths end], mmu_clk chain of [dict get $lengths mmu_clk]"

# Check that scan enable reaches every scan flip-flop from its port
set stray 0
dict for {inst domain} $scan_flops {
  set net [[$inst findITerm SE] getNet]
  set root ""
  while {$net ne "NULL"} {
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      set root [$source getName]
      break
    }
    if {$kind eq "none" || ![is_buffer [$source getInst]]} {
      break
    }
    set net [[lindex [signal_pins [$source getInst] INPUT] 0] getNet]
  }
  if {$root ne "scan_en"} {
    incr stray
  }
}
result [expr {$stray == 0}] scan_enable "[expr {[dict size $scan_flops] - $stray}] of [dict size $scan_flops] scan enables buffered from scan_en"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  error "Check: the layout breaks [expr {$failed}] floorplan or scan targets"
}
