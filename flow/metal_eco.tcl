# Metal-only ECO

# Change list
# ECO_CHANGES names a text file with one command a line. '#' starts a
# comment, and blank lines are skipped.
#
#   disconnect INSTANCE PIN
#   connect INSTANCE PIN NET
#
# A net that does not exist is created, and a net left with no pin is
# removed. A connected pin must be disconnected earlier in the list before
# it is connected again. Instances are named as in the DEF, with or
# without the backslashes before brackets. The list is refused whole,
# before anything changes, if it names another command, a missing instance
# or pin, a fill, decap or tap cell, a supply pin or net, or if it would
# leave a net with two drivers, an input open or loads without a driver.
#
# METAL_ECO_BASE names the base database (default final.odb of the build)
# and METAL_ECO_DIR the output folder (default metal_eco in the build).
# METAL_ECO_NETLIST names a netlist file instead: the list is then applied
# to the connections alone and the netlist written, for the proof that
# comes before layout, and nothing is routed.

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set base_db [expr {[info exists ::env(METAL_ECO_BASE)] ? $::env(METAL_ECO_BASE) : "$build_dir/pnr/final.odb"}]
set out_dir [expr {[info exists ::env(METAL_ECO_DIR)] ? $::env(METAL_ECO_DIR) : "$build_dir/metal_eco"}]
set changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]
set netlist_file [expr {[info exists ::env(METAL_ECO_NETLIST)] ? $::env(METAL_ECO_NETLIST) : ""}]
if {$changes eq "" || ![file isfile $changes]} {
  error "Metal ECO: ECO_CHANGES must name the change list (got '$changes')"
}
if {![file isfile $base_db]} {
  error "Metal ECO: the base database $base_db is missing"
}
if {$netlist_file eq ""} {
  file mkdir $out_dir
}
set start [clock seconds]

source $build_dir/tech/setup.tcl
read_db $base_db
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
puts "Metal ECO: base $base_db, change list $changes"

# Stop on the problems that one check found
proc refuse {check problems} {
  if {[llength $problems] == 0} {
    puts "Metal ECO: check of $check passed"
    return
  }
  foreach problem $problems {
    puts "Metal ECO: refused: $problem"
  }
  error "Metal ECO: the change list fails the check of $check; nothing was changed"
}

proc name_list {list} {
  return [expr {[llength $list] ? ": [join $list { }]" : ""}]
}

# Read the commands
set edits {}
set problems {}
set number 0
set handle [open $changes]
foreach line [split [read $handle] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set where "line $number"
  set command [lindex $words 0]
  switch -- $command {
    disconnect {set form "disconnect INSTANCE PIN"}
    connect {set form "connect INSTANCE PIN NET"}
    default {
      lappend problems "$where: unknown command '$command'; a metal-only ECO takes only connect and disconnect"
      continue
    }
  }
  if {[llength $words] != [llength $form]} {
    lappend problems "$where: cannot parse '[string trim $line]'; the form is '$form'"
    continue
  }
  lappend edits [list $where {*}$words]
}
close $handle
if {[llength $edits] == 0 && [llength $problems] == 0} {
  lappend problems "the list holds no command"
}
refuse "commands" $problems

# Check each instance, pin and net in the order of the list
# Fill, decap and tap cells are refused by master, and a missing instance
# by the prefixes that fill and tap insertion give, so that a name of fill
# is refused as fill whether or not that cell sits in this layout.
set fill_cells {}
foreach master [concat $::tech_decaps $::tech_fillers] {
  foreach flavor {L R SL} {
    lappend fill_cells [regsub {_L$} $master "_$flavor"]
  }
}
set pin_nets [dict create]
set pin_terms [dict create]
set touched {}
set problems {}
foreach edit $edits {
  lassign $edit where command instance_name pin_name net_name
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL" && [regexp {^(FILLER|TAP|PHY_EDGE)_} $instance_name]} {
    lappend problems "$where: $instance_name is named as fill, decap and tap cells are; they must not change"
    continue
  }
  if {$inst eq "NULL"} {
    lappend problems "$where: instance $instance_name is not in the base database"
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] in [concat $fill_cells $::tech_tapcell]
      || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match "ENDCAP*" [$master getType]]} {
    lappend problems "$where: $instance_name is a fill, decap or tap cell ([$master getName]); they must not change"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    lappend problems "$where: [$master getName] has no pin $pin_name"
    continue
  }
  set key "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend problems "$where: $key is a supply pin"
    continue
  }
  if {![dict exists $pin_nets $key]} {
    set net [$iterm getNet]
    dict set pin_nets $key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict set pin_terms $key $iterm
  }
  set current [dict get $pin_nets $key]
  if {$command eq "disconnect"} {
    if {$current eq ""} {
      lappend problems "$where: $key is not connected at this point of the list"
      continue
    }
    dict set pin_nets $key ""
    lappend touched $current
    continue
  }

  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      lappend problems "$where: $net_name is a supply net"
      continue
    }
    set net_name [$net getName]
  }
  if {$current ne ""} {
    lappend problems "$where: $key is already on net $current; disconnect it first in the list"
    continue
  }
  dict set pin_nets $key $net_name
  lappend touched $net_name
}
refuse "instances, pins and nets" $problems
set touched [lsort -unique $touched]

# Work out the pins of each touched net after the change
set net_pins [dict create]
set net_ports [dict create]
foreach name $touched {
  dict set net_pins $name {}
  dict set net_ports $name {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $pin_nets $key]} {
      dict lappend net_pins $name $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    dict lappend net_ports $name $bterm
  }
}
dict for {key name} $pin_nets {
  if {$name ne ""} {
    dict lappend net_pins $name [dict get $pin_terms $key]
  }
}

# Check the drivers of each touched net
# An input port drives its net, and an output port loads it.
set net_drivers [dict create]
set net_loads [dict create]
set problems {}
foreach name $touched {
  set drivers {}
  set loads {}
  foreach iterm [dict get $net_pins $name] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    switch -- [[$iterm getMTerm] getIoType] {
      OUTPUT - INOUT {lappend drivers $pin}
      INPUT {lappend loads $pin}
    }
  }
  foreach bterm [dict get $net_ports $name] {
    switch -- [$bterm getIoType] {
      INPUT - INOUT {lappend drivers "port [$bterm getName]"}
      OUTPUT {lappend loads "port [$bterm getName]"}
    }
  }
  if {[llength $drivers] > 1} {
    lappend problems "net $name would have [llength $drivers] drivers: [join $drivers {, }]"
  }
  dict set net_drivers $name $drivers
  dict set net_loads $name $loads
}
refuse "drivers" $problems

# Check that every input and every load keeps a driver
set problems {}
dict for {key name} $pin_nets {
  if {$name eq "" && [[[dict get $pin_terms $key] getMTerm] getIoType] eq "INPUT"} {
    lappend problems "input $key would be left unconnected"
  }
}
foreach name $touched {
  set loads [dict get $net_loads $name]
  if {[llength [dict get $net_drivers $name]] == 0 && [llength $loads] > 0} {
    lappend problems "net $name would have [llength $loads] loads and no driver, such as [lindex $loads 0]"
  }
}
refuse "open inputs and undriven nets" $problems

puts "Metal ECO: [llength $edits] commands on [llength $touched] nets[name_list $touched]"

# Lift dont_touch from the cells and nets of the list
# Spare cells and their tie nets are dont_touch, and the database refuses
# to reconnect their pins. The mark is set again after the edits.
set held_insts {}
set held_nets {}
foreach edit $edits {
  set inst [$block findInst [lindex $edit 2]]
  if {[$inst isDoNotTouch] && $inst ni $held_insts} {
    $inst setDoNotTouch 0
    lappend held_insts $inst
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $name
  }
}
puts "Metal ECO: dont_touch lifted from [llength $held_insts] cells and [llength $held_nets] nets"

proc apply_edits {block edits} {
  foreach edit $edits {
    lassign $edit where command instance_name pin_name net_name
    set iterm [[$block findInst $instance_name] findITerm $pin_name]
    if {$command eq "disconnect"} {
      $iterm disconnect
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      puts "Metal ECO: created net $net_name"
    }
    $iterm connect $net
  }
}

# Write the changed netlist alone
if {$netlist_file ne ""} {
  apply_edits $block $edits
  file mkdir [file dirname $netlist_file]
  write_verilog -remove_cells $fill_cells $netlist_file
  puts "Metal ECO: wrote $netlist_file with the list applied, nothing routed"
  exit
}

# Note the cells, connections and wires of the base
# Wires are compared by a checksum of each net's wire, and supply nets by
# their special wires.
proc note_layout {block} {
  set insts [dict create]
  set pins [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set pins "port [$bterm getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
  }

  set wires [dict create]
  foreach net [$block getNets] {
    set data ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        append data [$box xMin] " " [$box yMin] " " [$box xMax] " " [$box yMax] " " \
          [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}] " "
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire length]} {incr index} {
        append data [$wire getOpcode $index] " " [$wire getCoord $index] " "
      }
    }
    dict set wires [$net getName] [expr {$data eq "" ? "" : "[string length $data] [zlib crc32 $data]"}]
  }
  return [dict create insts $insts pins $pins wires $wires]
}
set base [note_layout $block]

# Time the base on its own extraction
proc extract_and_time {stage spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $::tech_corners {
    read_spef -corner $corner $spef
  }
  foreach corner $::tech_corners {
    puts [format "Metal ECO: %s %s, setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  foreach name $::touched {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      puts "Metal ECO: $stage net $name, not in this layout"
      continue
    }
    set slacks {}
    foreach corner $::tech_corners {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through $net -path_delay $delay -scenes $corner]
        lappend slacks [expr {[llength $paths] ? [format "%s %s %.1f" $corner $check [get_property [lindex $paths 0] slack]] \
          : "$corner $check unconstrained"}]
      }
    }
    puts "Metal ECO: $stage net $name, [join $slacks {, }] ps"
  }
}
extract_and_time "before" $out_dir/base.spef

# Make the connections
# The incremental router notes every net whose pins change here.
global_route -start_incremental
apply_edits $block $edits

# Take the old wires off the touched nets
set rerouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    puts "Metal ECO: removed net $name, which has no pin left"
    continue
  }
  lappend rerouted $name
}
global_route -end_incremental

# Mark the held cells and nets dont_touch again
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Route the touched nets
set route_start [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "Metal ECO: $violations routing violations left after [expr {[clock seconds] - $route_start}] s\
  of detailed routing"

# Check the whole block with fill, and the antennas
detailed_route -check_only -output_drc $out_dir/drc_check.rpt
set check_violations [detailed_route_num_drvs]
puts "Metal ECO: $check_violations routing violations in the whole block with fill"
set antennas [check_antennas]
puts "Metal ECO: $antennas antenna violations"

# Compare the cells and connections with the base
# Every instance must keep its master, location, orientation and status,
# and every pin its net, except the pins that the list names.
set now [note_layout $block]
set base_insts [dict get $base insts]
set now_insts [dict get $now insts]
set differences {}
dict for {name entry} $now_insts {
  if {![dict exists $base_insts $name]} {
    lappend differences "$name is new ($entry)"
  } elseif {[dict get $base_insts $name] ne $entry} {
    lappend differences "$name was [dict get $base_insts $name], now $entry"
  }
}
dict for {name entry} $base_insts {
  if {![dict exists $now_insts $name]} {
    lappend differences "$name is gone"
  }
}
if {[dict size $now_insts] != [dict size $base_insts]} {
  lappend differences "the base has [dict size $base_insts] instances, the changed layout [dict size $now_insts]"
}
set cell_differences [llength $differences]
puts "Metal ECO: instance comparison: [dict size $now_insts] instances against [dict size $base_insts] in the base,\
  $cell_differences differences in count, master, location, orientation or status"

set expected [dict merge [dict get $base pins] $pin_nets]
dict for {pin name} [dict get $now pins] {
  if {![dict exists $expected $pin] || [dict get $expected $pin] ne $name} {
    lappend differences "$pin is on net '$name'"
  }
}
puts "Metal ECO: connection comparison: [expr {[llength $differences] - $cell_differences}] pins\
  differ from the base with the list applied"
foreach difference [lrange $differences 0 49] {
  puts "Metal ECO: differs: $difference"
}

# List the nets whose wires changed
set changed_touched {}
set changed_other {}
set base_wires [dict get $base wires]
dict for {name signature} [dict get $now wires] {
  if {[dict exists $base_wires $name] && [dict get $base_wires $name] eq $signature} {
    continue
  }
  if {$name in $rerouted} {
    lappend changed_touched $name
  } else {
    lappend changed_other $name
  }
}
puts "Metal ECO: [llength $changed_touched] touched nets rerouted[name_list $changed_touched]"
puts "Metal ECO: [llength $changed_other] other nets rerouted[name_list $changed_other]"

# Check that every signal net with two pins or more has a wire
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "Metal ECO: [llength $unrouted] nets of two pins or more without a wire[name_list $unrouted]"

# Keep a layout that fails a check apart
# No final database then stands for it, and it is not timed, since its
# extraction can stop on a broken wire.
if {$violations > 0 || $check_violations > 0 || $antennas > 0 || [llength $differences] > 0
    || [llength $unrouted] > 0} {
  write_db $out_dir/failed.odb
  puts "Metal ECO: run time [expr {[clock seconds] - $start}] s"
  error "Metal ECO: $violations routing, $check_violations block and $antennas antenna violations,\
    [llength $differences] cell or connection differences and [llength $unrouted] nets without a wire;\
    wrote $out_dir/failed.odb, see $out_dir/drc.rpt"
}

# Time the changed layout
extract_and_time "after" $out_dir/final.spef
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

# Write the changed layout
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v
puts "Metal ECO: wrote $out_dir/final.odb, final.def and final.v"
puts "Metal ECO: run time [expr {[clock seconds] - $start}] s"
