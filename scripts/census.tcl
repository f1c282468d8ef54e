# Cell census

proc fail {message} {
  puts "FAIL census: $message"
  exit 1
}

# Read the input
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
if {![info exists ::env(CENSUS_INPUT)] || ![info exists ::env(CENSUS_OUT)]} {
  fail "set CENSUS_INPUT to a .odb or .v file and CENSUS_OUT to a CSV file"
}
set input $::env(CENSUS_INPUT)
if {![file isfile $input] || ![file readable $input]} {
  fail "cannot read $input"
}
puts "Census: reading $input"
if {[string match *.odb $input]} {
  if {[catch {read_db $input} message]} {
    fail "$input does not load ($message)"
  }
} elseif {[string match *.v $input]} {
  set ::env(TECH_CORNERS) slow
  if {[catch {source $build_dir/tech/setup.tcl} message]} {
    fail "no technology setup in $build_dir/tech ($message)"
  }
  if {[catch {read_verilog $input; link_design $top} message]} {
    fail "$input does not link ($message)"
  }
} else {
  fail "$input is neither a .odb database nor a .v netlist"
}
set block [ord::get_db_block]
set insts [expr {$block eq "NULL" ? {} : [$block getInsts]}]
if {[llength $insts] == 0} {
  fail "no instance in $input"
}
set dbu [[ord::get_db] getDbuPerMicron]

# Sort the masters by name
# Latches (DHL, DLL) and any cell outside these families fit no class, so
# they fail the census rather than pass as logic.
set patterns {
  {^fakeregfile_} macro {^TIE(HI|LO)} tie {^TAPCELL} tap {^FILLER} fill {^DECAP} decap
  {^(DFF|SDF)} register {^ICG} gate {^(INV|CKINV)} inverter {^(BUF|HB)} buffer
  {^(A2O1A1|O2A1O1|AND|AO|OA|OR|NAND|NOR|XOR|XNOR|MAJ|FAx|HAx)} logic
}
set kinds [dict create]
foreach inst $insts {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "unknown"}]
  foreach {pattern class} $patterns {
    if {$kind eq "unknown" && [regexp $pattern $name]} {
      set kind $class
    }
  }
  dict set kinds $name $kind
}
set unknown [dict keys [dict filter $kinds value unknown]]
if {[llength $unknown] > 0} {
  fail "[llength $unknown] masters fit no class: [join [lrange $unknown 0 4] {, }]"
}

proc kind {inst} {
  return [dict get $::kinds [[$inst getMaster] getName]]
}

proc clock_pin {iterm} {
  return [expr {[kind [$iterm getInst]] in {register gate macro} && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc outputs {inst} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
}

# Trace the clock trees
# A net reaches a sink when it feeds a clock pin of a register, clock gate or
# macro, directly or through buffers and inverters. Gate outputs are traced
# on, so the buffers below each clock gate count too.
set tree [dict create]
set reached [dict create]
proc trace {net} {
  set id [$net getId]
  if {[dict exists $::reached $id]} {
    return [dict get $::reached $id]
  }
  dict set ::reached $id 0
  set found 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[clock_pin $iterm]} {
      set found 1
      if {[kind $inst] eq "gate"} {
        foreach output [outputs $inst] {
          trace $output
        }
      }
    } elseif {[kind $inst] in {buffer inverter}} {
      foreach output [outputs $inst] {
        if {[trace $output]} {
          dict set ::tree [$inst getId] 1
          set found 1
        }
      }
    }
  }
  dict set ::reached $id $found
  return $found
}
foreach port {clk mmu_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  trace [$bterm getNet]
}

# Check every buffer or inverter that drives a clock pin
# Any such cell marks a built tree, and each one must have been reached from
# a clock port, so that a broken trace or a tree behind logic is caught.
set leaves 0
set missed {}
foreach inst $insts {
  set sinks [concat {*}[lmap net [outputs $inst] {$net getITerms}]]
  if {[kind $inst] in {buffer inverter} && 1 in [lmap iterm $sinks {clock_pin $iterm}]} {
    incr leaves
    if {![dict exists $tree [$inst getId]]} {
      lappend missed [$inst getName]
    }
  }
}
puts "Census: [dict size $tree] clock tree cells traced from clk and mmu_clk, $leaves buffers or inverters drive clock pins"
if {$leaves > 0 && [dict size $tree] == 0} {
  fail "$leaves buffers or inverters drive clock pins, but no clock tree was traced from clk or mmu_clk"
}
if {[llength $missed] > 0} {
  fail "[llength $missed] buffers or inverters drive clock pins but are not reached from clk or mmu_clk, such as [lindex $missed 0]"
}

proc driven_by_register {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    foreach source [expr {[$iterm isInputSignal] && $net ne "NULL" ? [$net getITerms] : {}}] {
      if {[$source isOutputSignal] && [kind [$source getInst]] eq "register" && [[$source getMTerm] getName] in {Q QN}} {
        return 1
      }
    }
  }
  return 0
}

# Find the tie nets of each spare cluster
# A tie net is one that a spare tie cell of the cluster drives.
set tie_nets [dict create]
foreach inst $insts {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster] && [kind $inst] eq "tie"} {
    foreach net [outputs $inst] {
      dict set tie_nets [$net getId] $cluster
    }
  }
}

# Sort the spares into used and idle
# A spare is used when an input is on a net other than its own cluster's tie
# nets, or when an output has a load. The cluster's own spares on a tie net
# are not counted as loads, or every tie cell would count as used. An open
# input fails, because the base ties every input and the metal-only stage
# refuses a change list that leaves one open.
proc own_tie_net {net cluster} {
  return [expr {[dict exists $::tie_nets [$net getId]] && [dict get $::tie_nets [$net getId]] eq $cluster}]
}

proc signal_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}}]
}

proc spare_used {inst} {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
    set cluster ""
  }
  foreach iterm [$inst getITerms] {
    if {![signal_pin $iterm]} {
      continue
    }
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fail "spare [$inst getName] has its input [[$iterm getMTerm] getName] open"
      }
      if {![own_tie_net $net $cluster]} {
        return 1
      }
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT" || ![signal_pin $load]} {
        continue
      }
      if {![own_tie_net $net $cluster] || ![string match spare_${cluster}_* [[$load getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Classify every instance
set classes {register clock_gate macro clock_tree hold polarity_inverter buffer_inverter logic spare_used spare_idle tie tap fill decap}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
foreach inst $insts {
  set kind [kind $inst]
  if {[string match spare_* [$inst getName]]} {
    set class [expr {[spare_used $inst] ? "spare_used" : "spare_idle"}]
  } elseif {$kind in {macro tie tap fill decap}} {
    set class $kind
  } elseif {[dict exists $tree [$inst getId]]} {
    set class clock_tree
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set class hold
  } elseif {$kind in {register logic}} {
    set class $kind
  } elseif {$kind eq "gate"} {
    set class clock_gate
  } elseif {$kind eq "inverter" && [driven_by_register $inst]} {
    set class polarity_inverter
  } else {
    set class buffer_inverter
  }
  set master [$inst getMaster]
  dict set class_of [string map {\\ ""} [$inst getName]] $class
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Check the sums
set total [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
if {$total != [llength $insts]} {
  fail "classes add up to $total instances, the design has [llength $insts]"
}
set placed [expr {$total - [dict get $count fill] - [dict get $count decap] - [dict get $count tap]}]
set cell_area [expr {$total_area - [dict get $area macro] - [dict get $area fill] - [dict get $area decap] - [dict get $area tap]}]
if {$placed == 0} {
  fail "only fill, decap and tap cells in $input"
}

# Print the table and write the CSV
if {[catch {open $::env(CENSUS_OUT) w} output]} {
  fail "cannot write $::env(CENSUS_OUT) ($output)"
}
puts $output "class,count,area_um2"
puts [format "Census: %-18s %8s %12s %8s" class count area_um2 placed]
foreach class $classes {
  set number [dict get $count $class]
  set share [expr {$class in {tap fill decap} ? "-" : [format "%.2f%%" [expr {100.0 * $number / $placed}]]}]
  puts [format "Census: %-18s %8d %12.2f %8s" $class $number [dict get $area $class] $share]
  puts $output [format "%s,%d,%.4f" $class $number [dict get $area $class]]
}
puts [format "Census: %-18s %8d %12.2f" total $total $total_area]
puts $output [format "total,%d,%.4f" $total $total_area]
close $output
puts "Census: wrote $::env(CENSUS_OUT)"

# Sum the workload power of each class
# CENSUS_POWER names the instance table of a sign-off power check on this
# layout. Every row must name an instance of the layout.
if {[info exists ::env(CENSUS_POWER)]} {
  if {[catch {open $::env(CENSUS_POWER)} handle]} {
    fail "cannot read $::env(CENSUS_POWER) ($handle)"
  }
  if {[gets $handle] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$::env(CENSUS_POWER) does not begin with the power check's header"
  }
  foreach class $classes {
    dict set power $class {0.0 0.0}
  }
  set rows 0
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
      fail "unparsed line in $::env(CENSUS_POWER): $line"
    }
    set name [string map {\\ ""} [lindex $fields 0]]
    if {![dict exists $class_of $name]} {
      fail "the power table names [lindex $fields 0], which is not in $input"
    }
    lassign [dict get $power [dict get $class_of $name]] total leakage
    dict set power [dict get $class_of $name] [list [expr {$total + [lindex $fields 5]}] [expr {$leakage + [lindex $fields 4]}]]
    incr rows
  }
  close $handle
  if {$rows != [llength $insts]} {
    fail "the power table has $rows instances, $input has [llength $insts]"
  }
  puts [format "Census: workload power from %s" $::env(CENSUS_POWER)]
  puts [format "Census: %-18s %10s %12s" class total_mw leakage_uw]
  foreach class $classes {
    lassign [dict get $power $class] total leakage
    puts [format "Census: %-18s %10.3f %12.1f" $class [expr {1e3 * $total}] [expr {1e6 * $leakage}]]
  }
}

# Measure the spare clusters
# Each cluster must hold the setup's mix, and every register must lie
# within reach of a cluster's centre. The synthesized netlist has none.
set spare_reach 25.0
set clusters [dict create]
foreach inst $insts {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  if {[string match *.odb $input]} {
    fail "no spare cells in the layout $input"
  }
  puts "Census: no spare cells"
} else {
  if {[catch {source $build_dir/tech/cells.tcl} message]} {
    fail "no cell lists in $build_dir/tech ($message)"
  }
  set planned [lsort -stride 2 -index 0 $::tech_spare_mix]
  set centres {}
  dict for {cluster members} $clusters {
    set mix [dict create]
    set xs {}
    set ys {}
    foreach inst $members {
      dict incr mix [[$inst getMaster] getName]
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        fail "spare [$inst getName] is [$inst getPlacementStatus]"
      }
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set mix [lsort -stride 2 -index 0 $mix]
    if {$mix ne $planned} {
      fail "spare cluster $cluster holds {$mix}, the setup plans {$planned}"
    }
    lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  }

  # Measure the registers of the logic, used spare flip-flops included
  # A used spare flip-flop is a register of the design like any other, so a
  # later change may need spares beside it. It stands in its own cluster, so
  # it cannot raise the farthest figure, and the clusters' mix and centres
  # still take every spare, used or idle, because the cells stay in place.
  set distances {}
  foreach inst $insts {
    if {[kind $inst] ne "register" || [dict get $class_of [string map {\\ ""} [$inst getName]]] eq "spare_idle"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest ""
    foreach {cx cy} $centres {
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
  }
  set distances [lsort -real $distances]
  set farthest [lindex $distances end]
  puts [format "Census: %d spare clusters of %d cells, %d cells, %d used and %d idle" [dict size $clusters] \
    [tcl::mathop::+ {*}[dict values $planned]] [expr {[dict get $count spare_used] + [dict get $count spare_idle]}] \
    [dict get $count spare_used] [dict get $count spare_idle]]

  # Count the used and idle spares of each type
  # Every cluster holds the planned mix, checked above, so the idle count is
  # what the clusters hold less what is used.
  set used_counts [dict create]
  set used_names {}
  foreach inst [concat {*}[dict values $clusters]] {
    if {[dict get $class_of [string map {\\ ""} [$inst getName]]] eq "spare_used"} {
      dict incr used_counts [[$inst getMaster] getName]
      lappend used_names [$inst getName]
    }
  }
  puts [format "Census:   %-24s %13s %5s %5s" type "" used idle]
  foreach {master number} $planned {
    set used [expr {[dict exists $used_counts $master] ? [dict get $used_counts $master] : 0}]
    puts [format "Census:   %-24s %3d a cluster %5d %5d" $master $number $used [expr {$number * [dict size $clusters] - $used}]]
  }
  if {[llength $used_names] > 0} {
    puts "Census: used spares: [join [lsort $used_names] {, }]"
  }
  puts [format "Census: register to nearest spare cluster: median %.1f um, 99th percentile %.1f um, farthest %.1f um" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances [expr {int(0.99 * [llength $distances])}]] $farthest]
  if {$farthest > $spare_reach} {
    fail [format "a register lies %.1f um from the nearest spare cluster, over %.1f um" $farthest $spare_reach]
  }
}

puts [format "PASS census: %d placed instances (%d standard cells and %d macros), %.2f um2 of standard-cell area" \
  $placed [expr {$placed - [dict get $count macro]}] [dict get $count macro] $cell_area]
