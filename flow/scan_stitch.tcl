# Scan chain stitching

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/4_gplace.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the netlist walks shared with the layout checks
# The stage must list this file among its inputs, so that a change to the
# walks runs the stitch again.
source scripts/netlist_walk.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find scan flip-flops and their clocks
set domains [dict create clk {} mmu_clk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK] is_buffer]
  if {![dict exists $domains $root]} {
    error "Scan stitch: [$inst getName] is clocked from '$root', not clk or mmu_clk"
  }
  dict lappend domains $root $inst
  dict set domain_of $inst $root
}
dict for {root flops} $domains {
  puts "Scan stitch: [llength $flops] scan flip-flops on $root"
}

# Mark synchronizer first stages
# A first stage takes its data straight from a register of the other clock.
set first_stages [dict create]
dict for {inst root} $domain_of {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    lassign [driver $net] kind source
    if {$kind ne "pin"} {
      break
    }
    set source_inst [$source getInst]
    if {[dict exists $domain_of $source_inst]} {
      if {[dict get $domain_of $source_inst] ne $root} {
        dict set first_stages $inst 1
      }
      break
    }
    if {![is_buffer $source_inst]} {
      break
    }
    set net [[lindex [signal_pins $source_inst INPUT] 0] getNet]
  }
}
puts "Scan stitch: [dict size $first_stages] synchronizer first stages"

# Order a strip of flip-flops as a serpentine
# The strip is cut into two columns, down the first and up the second, so the
# chain starts and ends at the north edge. Within a column the order runs in
# bands of ten rows, alternating in x.
proc serpentine {flops} {
  set band [expr {round(2.7 * $::dbu)}]
  set placed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach column [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {down up} {
    set bands [dict create]
    foreach entry $column {
      dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set entries [lsort -integer -index 1 [dict get $bands $key]]
      if {!$forward} {
        set entries [lreverse $entries]
      }
      foreach entry $entries {
        lappend order [lindex $entry 0]
      }
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# Cut each domain into strips of equal count
set chains {}
foreach {root first count} {clk 0 15 mmu_clk 15 1} {
  set flops {}
  foreach inst [dict get $domains $root] {
    lappend flops [list $inst [lindex [centre $inst] 0]]
  }
  set flops [lmap entry [lsort -integer -index 1 $flops] {lindex $entry 0}]
  set total [llength $flops]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * $total / $count}]
    set chain [serpentine [lrange $flops $start [expr {$end - 1}]]]
    set start $end

    # Keep a first stage away from the scan output
    set last [expr {[llength $chain] - 1}]
    for {set j $last} {$j >= 0 && [dict exists $first_stages [lindex $chain $j]]} {incr j -1} {}
    if {$j < 0} {
      error "Scan stitch: chain [expr {$first + $k}] holds only synchronizer first stages"
    }
    if {$j != $last} {
      set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
    }
    lappend chains [expr {$first + $k}] $root $chain
  }
}

# Connect each chain from scan_in to scan_out
set dead_nets {}
foreach {index root chain} $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Replace the constant on scan_out, keeping its port buffer
  set port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$port getNet]
  set kind none
  if {$out_net ne "NULL"} {
    lassign [driver $out_net] kind source
  }
  if {$kind eq "pin" && [is_buffer [$source getInst]]} {
    set input [lindex [signal_pins [$source getInst] INPUT] 0]
    lappend dead_nets [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$out_net ne "NULL"} {
      lappend dead_nets $out_net
    }
    $port disconnect
    $port connect $net
  }
  puts [format "Scan stitch: chain %2d on %-7s %5d flip-flops" $index $root [llength $chain]]
}

# Remove constants left without loads
set tie_net [$block findNet scan_enable_tied]
foreach iterm [$tie_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
lappend dead_nets $tie_net
foreach net [lsort -unique $dead_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Build the scan enable tree
# Loads are cut across the longer side into groups of at most 32, and each
# group gets a buffer at its centre; the buffers are grouped the same way up
# to the port.
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  lappend loads $iterm
}
dict for {inst root} $domain_of {
  lappend loads [$inst findITerm SE]
}

proc split_groups {pins count} {
  if {$count <= 1} {
    return [list $pins]
  }
  set points {}
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [centre [$pin getInst]] x y
    lappend points [list $pin $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set low_count [expr {$count / 2}]
  set cut [expr {[llength $points] * $low_count / $count}]
  set low [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [split_groups $low $low_count] [split_groups $high [expr {$count - $low_count}]]]
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set level 0
set buffers 0
set fanout 32
while {[llength $loads] > $fanout} {
  set drivers {}
  set count [expr {([llength $loads] + $fanout - 1) / $fanout}]
  foreach group [split_groups $loads $count] {
    set sx 0
    set sy 0
    foreach pin $group {
      lassign [centre [$pin getInst]] x y
      incr sx $x
      incr sy $y
    }
    set name "scan_enable_buffer_${level}_$buffers"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_enable_${level}_$buffers"]
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr buffers
  }
  puts "Scan stitch: scan enable level $level, [llength $drivers] buffers"
  set loads $drivers
  incr level
}
foreach pin $loads {
  $pin disconnect
  $pin connect $scan_enable_net
}

global_connect
puts "Scan stitch: $buffers scan enable buffers in $level levels, [llength $loads] on the port"

write_db $build_dir/pnr/5_stitch.odb
puts "Scan stitch: wrote $build_dir/pnr/5_stitch.odb"
