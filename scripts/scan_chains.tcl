# Expected scan chains

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set layout [expr {[info exists ::env(SCAN_LAYOUT)] ? $::env(SCAN_LAYOUT) : "$build_dir/pnr/final.odb"}]
set output [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build_dir/scan/chains.txt"}]

set ::env(TECH_CORNERS) slow
source [file join [file dirname [info script]] netlist_walk.tcl]
read_layout $build_dir $layout
puts "Scan chains: reading $layout"
set block [ord::get_db_block]

# Name a cell buffer, inverter or other from its Liberty function
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return other
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return other
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return other
}

# Pass clocks through buffers and inverters
proc passes_clock {inst} {
  return [expr {[cell_kind $inst] in {buffer inverter}}]
}

# Follow a net through buffers and inverters to scan inputs and scan outputs
# Each load comes with the number of inversions on the way, modulo 2.
proc scan_loads {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst $parity]
      continue
    }
    set kind [cell_kind $inst]
    if {$kind ni {buffer inverter}} {
      continue
    }
    set next [[lindex [signal_pins $inst OUTPUT] 0] getNet]
    if {$next ne "NULL"} {
      lappend found {*}[scan_loads $next [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
    }
  }
  return $found
}

# Find the scan flip-flops and their clocks
# A spare flip-flop whose clock pin is still tied belongs to no chain.
set scan_flops [dict create]
set idle_spares 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK] passes_clock]
    if {$root eq "" && [string match spare_* [$inst getName]]} {
      incr idle_spares
      continue
    }
    dict set scan_flops $inst $root
  }
}
puts "Scan chains: [dict size $scan_flops] scan flip-flops, and $idle_spares spare flip-flops with a tied clock"

# Trace each chain from scan_in to scan_out
# Every flip-flop inverts, since it has only QN, and so does every inverter on a link.
set seen [dict create]
set errors {}
set chains {}
for {set index 0} {$index < 16} {incr index} {
  set clock [expr {$index == 15 ? "mmu_clk" : "clk"}]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend errors "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$port getNet]
  set parity 0
  set length 0
  set complete 0
  while {1} {
    set loads [scan_loads $net $parity]
    if {[llength $loads] != 1} {
      lappend errors "chain $index forks or breaks after $length flip-flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target parity
    if {$kind eq "port"} {
      if {[string map {\\ ""} $target] ne "scan_out\[$index\]"} {
        lappend errors "chain $index ends on $target"
      } else {
        set complete 1
      }
      break
    }
    if {[dict exists $seen $target]} {
      lappend errors "chain $index meets [$target getName] a second time"
      break
    }
    dict set seen $target $index
    if {[dict get $scan_flops $target] ne $clock} {
      lappend errors "chain $index holds [$target getName] clocked from '[dict get $scan_flops $target]'"
    }
    incr length
    set parity [expr {1 - $parity}]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend errors "chain $index stops at [$target getName]"
      break
    }
  }
  if {$complete} {
    set polarity [expr {$parity ? "inverted" : "same"}]
    lappend chains [list $index $clock $length $polarity]
    puts [format "Scan chains: chain %2d on %-7s %5d flip-flops, %s" $index $clock $length $polarity]
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$unchained > 0} {
  lappend errors "$unchained scan flip-flops in no chain"
}
if {[llength $errors] > 0} {
  foreach message [lrange $errors 0 9] {
    puts "Scan chains: $message"
  }
  error "Scan chains: [llength $errors] faults in the chains of $layout"
}

# Write the expected chains
file mkdir [file dirname $output]
set handle [open $output.new w]
puts $handle "# Scan chains of $layout, written by scripts/scan_chains.tcl"
puts $handle "# chain clock flip-flops polarity"
foreach chain $chains {
  puts $handle [join $chain " "]
}
close $handle
file rename -force $output.new $output
puts "Scan chains: wrote $output"
