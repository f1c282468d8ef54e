# Reset paths in scan capture

source scripts/signoff_layout.tcl
signoff_folders
set corner [expr {[info exists ::env(CAPTURE_CORNER)] ? $::env(CAPTURE_CORNER) : ""}]
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  puts "FAIL capture: set CAPTURE_CORNER to slow, typical or fast"
  exit 1
}
set code [dict get $codes $corner]
set name capture_$code
set spef $signoff_dir/parasitics/$code.spef
set sdc $sdc_dir/capture.sdc

# Check that every input is there
foreach file [list $pnr_dir/final.odb $pnr_dir/final.def $signoff_dir/report.json $spef $sdc] {
  if {![file isfile $file]} {
    puts "FAIL $name: no $file"
    exit 1
  }
}

# Read the final layout with sign-off's parasitics
signoff_open_layout $name $corner
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Capture: $sdc on $pnr_dir/final.odb with $spef"
set failed 0

# Check the mode's constants
# The timer still finds paths from the reset pins with scan_mode at 0,
# through a redundant term of the bypass multiplexer, so the mode is judged
# by its constants. A free port reads X.
set held {}
foreach {port expected} {scan_mode 1 scan_en 0 rst_n X mmu_rst_n X} {
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  lappend held "$port $value"
  if {$value ne $expected} {
    puts "FAIL $name: $port is $value, where capture needs $expected"
    set failed 1
  }
}
puts "Capture: [join $held {, }] (X is free)"

# Check the registers that the constraints leave out
# They must be the eight stages of the four reset synchronizers, and none of
# them a scan cell.
set stages [dict create]
set left_out [dict create]
foreach pin [all_registers -async_pins] {
  set cell [get_cells -of_objects $pin]
  dict set stages [get_full_name $cell] $cell
  dict set left_out [get_full_name $pin] 1
}
set scan_stages [dict keys [dict filter $stages script {label cell} {
  expr {"SE" in [lmap pin [get_pins -of_objects $cell] {get_name $pin}]}
}]]
puts "Capture: [dict size $stages] registers with an asynchronous reset, [llength $scan_stages] of them scan cells"
if {[dict size $stages] != 18 || [llength $scan_stages] > 0} {
  puts "FAIL $name: the constraints leave out the reset pins of [dict size $stages] registers, where the design has 18 non-scan synchronizer stages"
  set failed 1
}

# Sort the pins that hold a timing check
set kinds [dict create]
foreach pin [all_registers -data_pins] {
  dict set kinds [get_full_name $pin] flip-flop
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict set kinds [get_full_name [sta::db_to_sta_pin $iterm]] macro
      }
    }
  }
}
foreach port [all_outputs] {
  dict set kinds [get_full_name $port] output
}

# Read the drivers without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set listed 0
set bare [dict create]
foreach line [split [string trim $text] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
    incr listed $count
  } elseif {[regexp {^\s*(\S+)\s*$} $line -> label]} {
    dict set bare [string map {\\ ""} $label] 1
  } else {
    puts "FAIL $name: unread line in the annotation report: $line"
    exit 1
  }
}
if {$listed != [dict size $bare]} {
  puts "FAIL $name: the annotation report counts $listed drivers and names [dict size $bare]"
  exit 1
}

# Time every path from each reset pin
# The fanout follows every arc, so that a checked pin behind a constant is
# counted as reached and then reported as untimed.
foreach port {rst_n mmu_rst_n} {
  set reached [dict create]
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs all] {
    set label [get_full_name $pin]
    if {[dict exists $kinds $label] || [dict exists $left_out $label]} {
      dict set reached $label 1
    }
  }
  set stage_pins [llength [lmap label [dict keys $reached] {
    if {![dict exists $left_out $label]} continue
    set label
  }]]
  puts "Capture: $port reaches [dict size $reached] checked pins, $stage_pins of them synchronizer stage resets"

  foreach {check side} {setup max hold min} {
    set ends [dict create]
    set unannotated {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set label [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      set clock [get_name [$end endpoint_clock]]
      if {![dict exists $ends $label] || $slack < [lindex [dict get $ends $label] 0]} {
        dict set ends $label [list $slack $clock [$end check_role]]
      }
      foreach pin [[$end path] pins] {
        set driver [expr {[get_property $pin is_port] ? [get_property $pin direction] eq "input" : [get_property $pin direction] eq "output"}]
        if {$driver && [dict exists $bare [string map {\\ ""} [get_full_name $pin]]]} {
          lappend unannotated [get_full_name $pin]
        }
      }
    }

    # Count the endpoints by kind and clock
    set counts [dict create]
    set worst_kind [dict create]
    set worst {}
    dict for {label entry} $ends {
      lassign $entry slack clock role
      set kind [expr {[dict exists $kinds $label] ? [dict get $kinds $label] : "other"}]
      dict incr counts "$kind $clock"
      if {![dict exists $worst_kind $kind] || $slack < [lindex [dict get $worst_kind $kind] 0]} {
        dict set worst_kind $kind [list $slack $label]
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $label $clock $role]
      }
    }
    set summary [join [lmap key [lsort [dict keys $counts]] {format "%d %s" [dict get $counts $key] $key}] ", "]
    puts "Capture: $port $check at [dict size $ends] endpoints ($summary)"
    dict for {kind entry} $worst_kind {
      puts [format "Capture: %s %s worst among %s endpoints %+.1f ps at %s" $port $check $kind {*}$entry]
    }
    set untimed [lmap label [dict keys $reached] {
      if {[dict exists $ends $label] || [dict exists $left_out $label]} continue
      set label
    }]
    set unannotated [lsort -unique $unannotated]
    set flip_flops [llength [lsearch -all [dict keys $counts] "flip-flop *"]]

    # Judge the port and check
    set head "$name $check $port"
    if {$flip_flops == 0} {
      puts "FAIL $head: no path from $port reaches a flip-flop"
      set failed 1
      continue
    }
    set problems {}
    if {[llength $untimed]} {
      lappend problems "[llength $untimed] checked pins reached from $port are not timed, such as [lindex $untimed 0]"
    }
    if {[llength $unannotated]} {
      lappend problems "[llength $unannotated] drivers on its paths have no parasitics, such as [lindex $unannotated 0]"
    }
    foreach problem $problems {
      puts "FAIL $head: $problem"
    }
    lassign $worst slack label clock role
    set line [format "%s: %d endpoints, worst %+.1f ps at %s (%s, %s)" $head [dict size $ends] $slack $label $role $clock]
    if {$slack >= 0 && [llength $problems] == 0} {
      puts "PASS $line"
    } else {
      puts "FAIL $line"
      set failed 1
    }
  }
}

# Report the worst path of each group
foreach port {rst_n mmu_rst_n} {
  foreach side {max min} {
    report_checks -from [get_ports $port] -path_delay $side -digits 1
  }
}

if {$failed} {
  exit 1
}
