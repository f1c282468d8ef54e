# Scan flip-flop swap

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Sort the flip-flops
# A flip-flop with an asynchronous set or reset is a reset synchronizer
# stage, since no scan flip-flop of the library has one.
set swaps {}
set synchronizers {}
set unsupported {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    lappend synchronizers $inst
  } elseif {[regexp {^DFF([HL])QNx(\d)_(.*)$} $master -> edge drive suffix]} {
    set twin [$db findMaster "SDF${edge}x${drive}_${suffix}"]
    if {$twin eq "NULL"} {
      lappend unsupported "[$inst getName] ($master)"
    } else {
      lappend swaps [list $inst $twin]
    }
  } elseif {[string match SDF* $master]} {
    continue
  } else {
    lappend unsupported "[$inst getName] ($master)"
  }
}
if {[llength $unsupported] > 0} {
  puts "Scan swap: no scan twin for [llength $unsupported] flip-flops, such as [lindex $unsupported 0]"
  error "Scan swap: synthesis must map every register to DFFHQN or DFFLQN"
}

puts "Scan swap: [llength $synchronizers] reset synchronizer stages stay without scan"
foreach inst $synchronizers {
  puts "  [$inst getName] ([[$inst getMaster] getName])"
}
if {[llength $synchronizers] != 18} {
  error "Scan swap: expected 18 reset synchronizer stages, found [llength $synchronizers]"
}

# Tie scan enable low until the chains are stitched
set tie_master [$db findMaster [lindex $::tech_tie_low 0]]
set tie_pin [lindex $::tech_tie_low 1]
set tie [odb::dbInst_create $block $tie_master scan_enable_tie]
set tie_net [odb::dbNet_create $block scan_enable_tied]
[$tie findITerm $tie_pin] connect $tie_net

# Swap each flip-flop for its scan twin under the same name
# Scan in takes the data input's net for now, so the function and the loads
# seen by placement stay those of the final chains.
set counts [dict create]
foreach swap $swaps {
  lassign $swap inst twin
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set data_net [dict get $connections D]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SI] connect $data_net
  [$inst findITerm SE] connect $tie_net
  dict incr counts [$twin getName]
}

# Give the inferred clock gates scan_en as their test enable
# Synthesis ties the test enable of the gates that it infers low. In shift
# every gate must pass the clock, as the wrapped gates do.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set retied 0
set old_ties {}
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || $test_enable eq "NULL"} {
    continue
  }
  set net [$test_enable getNet]
  if {$net eq $scan_enable_net} {
    continue
  }
  set source ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {![string match TIELO* $source]} {
    error "Scan swap: the test enable of clock gate [$inst getName] is driven by '$source', not a tie"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  lappend old_ties $net
  incr retied
}
foreach net [lsort -unique $old_ties] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: $retied inferred clock gates take scan_en as test enable"

global_connect

puts "Scan swap: [llength $swaps] flip-flops swapped"
dict for {master count} $counts {
  puts [format "  %-24s %6d" $master $count]
}

write_db $build_dir/pnr/3_scan_swap.odb
puts "Scan swap: wrote $build_dir/pnr/3_scan_swap.odb"
