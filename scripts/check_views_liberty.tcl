# Hand-off timing models against the routed block

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set check_dir [expr {[info exists ::env(VIEWS_CHECK_DIR)] ? $::env(VIEWS_CHECK_DIR) : "$build_dir/views_check"}]
source [file join [file dirname [info script]] views_read.tcl]
lassign [views_corner views_liberty] corner code
set lower [string tolower $code]
set name "views_liberty $code"

# Bound the model's error at each port
# A model that is optimistic hides a miss at the top, so it may be at most
# 1 ps better than the netlist. Pessimism only costs the top margin; the
# model merges the block's paths behind a port into one arc, which was
# seen to cost up to 19 ps of hold.
set optimism 1.0
set pessimism 20.0

# Check that every file is there
set liberty $views_dir/${top}_$lower.lib
set netlist $views_dir/$top.v
set sdc $views_dir/${top}_func_$lower.sdc
set ports_file $check_dir/ports_$lower.txt
require_files $name [list $liberty $netlist $sdc $ports_file $build_dir/tech/liberty.tcl]
lassign [netlist_ports $name $netlist $top] port_names declarations bits
puts "Views: the netlist has [llength $port_names] ports, [dict size $bits] bits"

# Wrap the model in a top with the same ports
file mkdir $check_dir
set wrapper $check_dir/wrapper.v
set handle [open $wrapper w]
puts $handle "module ${top}_top ([join $port_names {, }]);"
foreach line $declarations {
  puts $handle "  $line"
}
puts $handle "  $top u_block ([join [lmap port $port_names {format ".%s(%s)" $port $port}] {, }]);"
puts $handle "endmodule"
close $handle

# Read the corner's cells, the model and the wrapper
read_corner_liberty $build_dir $corner
puts "Views: reading $liberty"
read_liberty $liberty
read_verilog $wrapper
link_design ${top}_top

# Check every port of the model
set failed 0
set pins [get_pins u_block/*]
dict for {bit direction} $bits {
  set pin [get_pins -quiet "u_block/$bit"]
  if {[llength $pin] != 1} {
    puts "FAIL $name: the model has no pin $bit"
    set failed 1
  } elseif {[get_property $pin direction] ne $direction} {
    puts "FAIL $name: $bit is [get_property $pin direction] in the model and $direction in the netlist"
    set failed 1
  }
}
if {[llength $pins] != [dict size $bits]} {
  puts "FAIL $name: the model has [llength $pins] pins and the netlist [dict size $bits] port bits"
  set failed 1
}
puts "Views: the model has [llength $pins] pins"

# Check the clock arcs
# Each clock has its tree delay, pulse width and period; each data input of
# an interface has setup and hold to its clock, and each data output a
# clock-to-output arc from it.
set arcs [dict create]
foreach arc_set [[get_lib_cells */$top] timing_arc_sets] {
  set from [$arc_set from]
  set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
  dict set arcs [[$arc_set to] name] "[$arc_set role] $from_name" 1
}
proc interface_clock {port} {
  return [expr {[string match mmu_* $port] ? "mmu_clk" : "clk"}]
}
set missing 0
set data_bits [lsearch -all -inline -regexp [dict keys $bits] {^(line|cmd|cpl|mmu_req|mmu_rsp)_}]
foreach clock {clk mmu_clk} {
  foreach role [list "min clock tree path " "max clock tree path " "width $clock" "period $clock"] {
    if {![dict exists $arcs $clock $role]} {
      puts "FAIL $name: $clock has no arc '[string trim $role]'"
      incr missing
    }
  }
}
foreach bit $data_bits {
  set clock [interface_clock $bit]
  set roles [expr {[dict get $bits $bit] eq "input" ? [list "setup $clock" "hold $clock"] : [list "Reg Clk to Q $clock"]}]
  foreach role $roles {
    if {![dict exists $arcs $bit $role]} {
      if {$missing < 10} {
        puts "FAIL $name: $bit has no arc '$role'"
      }
      incr missing
    }
  }
}
puts "Views: [llength $data_bits] data port bits and both clocks checked for their arcs, $missing missing"
if {$missing} {
  set failed 1
}

# Time the top with the func constraints
read_sdc $sdc
set_propagated_clock [all_clocks]

# Compare each data port's slacks with the netlist's
set netlist_slacks [dict create]
set handle [open $ports_file]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+) (\S+) (\S+)$} $line -> port setup hold]} {
    puts "FAIL $name: unread line in $ports_file: $line"
    exit 1
  }
  dict set netlist_slacks $port [list $setup $hold]
}
close $handle
if {[dict size $netlist_slacks] != [llength $data_bits]} {
  puts "FAIL $name: $ports_file gives [dict size $netlist_slacks] ports, the netlist has [llength $data_bits] data port bits"
  exit 1
}

proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

set examples {cmd_valid cmd_data[0] cmd_ready cpl_valid cpl_data[0] line_rd_valid line_rd_data[0]
  line_req_valid line_wr_data[0] mmu_rsp_valid mmu_rsp_ppn[0] mmu_req_valid mmu_req_vpn[0]}
puts "Views: slack of each example port on the netlist and on the model (ps)"
puts [format "  %-18s %9s %9s %7s %9s %9s %7s" port "setup" "model" "change" "hold" "model" "change"]
set summary [dict create]
set beyond 0
foreach bit $data_bits {
  set port [get_ports $bit]
  set model [list [get_property $port slack_max] [get_property $port slack_min]]
  set reference [dict get $netlist_slacks $bit]
  set changes {}
  foreach check {setup hold} on_model $model on_netlist $reference {
    if {[timed $on_model] != [timed $on_netlist]} {
      puts "FAIL $name: $check at $bit is timed on one of model ($on_model) and netlist ($on_netlist)"
      incr beyond
      lappend changes ""
      continue
    }
    if {![timed $on_model]} {
      lappend changes ""
      continue
    }
    set change [expr {$on_model - $on_netlist}]
    lappend changes $change
    dict lappend summary "[regsub {_.*} $bit {}] [dict get $bits $bit] $check" $change
    if {$change > $optimism || $change < -$pessimism} {
      if {$beyond < 10} {
        puts [format "FAIL %s: %s at %s is %+.1f ps on the model against the netlist" $name $check $bit $change]
      }
      incr beyond
    }
  }
  if {$bit in $examples} {
    puts [format "  %-18s %9.1f %9.1f %+7.1f %9.1f %9.1f %+7.1f" $bit [lindex $reference 0] [lindex $model 0] \
      [lindex $changes 0] [lindex $reference 1] [lindex $model 1] [lindex $changes 1]]
  }
}
puts "Views: model minus netlist by interface, direction and check (ps)"
dict for {group changes} $summary {
  set sorted [lsort -real $changes]
  puts [format "  %-22s %5d ports, least %+6.1f, median %+6.1f, most %+6.1f" $group [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}
set line [format "%s: %d data port bits timed on the model and the netlist, %d beyond %+.0f / %+.0f ps" \
  $name [llength $data_bits] $beyond $optimism -$pessimism]
if {$beyond || $failed} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
