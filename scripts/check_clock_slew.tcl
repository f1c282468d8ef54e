# Clock-path slew on the final layout

# Read the final layout with sign-off's parasitics of each corner
source scripts/signoff_layout.tcl
set mode [signoff_open_mode clock_slew CLOCK_SLEW_MODE]

# Note each clock-path limit as the mode's constraints set it
# The command is wrapped for the reading alone, so that the limit is the
# value that the timer takes, after the constraints' own variables.
set limits [dict create]
set unread {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
      lappend ::unread "set_max_transition $args"
    } else {
      foreach clock [lindex $words 1] {
        dict set ::limits [get_name $clock] [lindex $words 0]
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Note each port's input transition after its last driving cell
# In SDC the later of set_driving_cell and set_input_transition on a port
# holds, but the timer keeps the driving cell and drops the transition with
# only a warning, so the clock tree would be timed from the cell.
set driven [dict create]
set transitions [dict create]
rename set_input_transition sdc_set_input_transition
proc set_input_transition {args} {
  set words [lsearch -all -inline -not -regexp $args {^-}]
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
    lappend ::unread "set_input_transition $args"
  } elseif {"-max" in $args || "-min" ni $args} {
    set edges [lsearch -all -inline -regexp $args {^-(rise|fall)$}]
    if {[llength $edges] == 0} {
      set edges {-rise -fall}
    }
    foreach port [sta::get_ports_error ports [lindex $words 1]] {
      foreach edge $edges {
        dict set ::transitions [get_full_name $port] $edge [lindex $words 0]
      }
    }
  }
  uplevel 1 [list sdc_set_input_transition {*}$args]
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    dict set ::driven [get_full_name $port] 1
    dict unset ::transitions [get_full_name $port]
  }
  uplevel 1 [list sdc_set_driving_cell {*}$args]
}

signoff_read_mode $mode "Clock slew"
foreach command {set_max_transition set_input_transition set_driving_cell} {
  rename $command {}
  rename sdc_$command $command
}
if {[llength $unread]} {
  puts "FAIL clock_slew_$mode: unread constraint: [join $unread {; }]"
  exit 1
}

# Assign each clock port the transition that the timer dropped
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {![dict exists $driven $name] || ![dict exists $transitions $name]} {
      continue
    }
    dict for {edge value} [dict get $transitions $name] {
      foreach corner $::tech_corners {
        set_assigned_transition -scene $corner $edge -max $value $source
      }
      puts [format "Clock slew: %s takes its %s transition of %.1f ps from the constraints in place of its driving cell's" \
        $name [string range $edge 1 end] $value]
    }
  }
}

# Walk each clock from its source pins
# Every pin that the clock reaches is kept. A cell whose output carries the
# clock (buffer, inverter, clock gate) is walked through; any other cell is
# a sink (register or macro clock pin).
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [pin_of $iterm]]} {
      return buffer
    }
  }
  return register
}

set pins [dict create]
set drivers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $limits $name]} {
    puts "FAIL clock_slew_$mode: $sdc_dir/$mode.sdc sets no clock-path limit for $name"
    exit 1
  }
  set nets {}
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    dict set pins [get_full_name $source] [list $name port $source]
    lappend drivers [get_full_name $source]
    lappend nets [$port getNet]
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      dict set pins [get_full_name [pin_of $iterm]] [list $name $kind [pin_of $iterm]]
      if {$kind ni {buffer gate}} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [pin_of $output]]} {
          dict set pins [get_full_name [pin_of $output]] [list $name $kind [pin_of $output]]
          lappend drivers [get_full_name [pin_of $output]]
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set counts [dict create]
dict for {label entry} $pins {
  dict incr counts [lindex $entry 1]
}
puts "Clock slew: [dict size $pins] clock-tree pins ([join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }])"
dict for {name limit} $limits {
  puts [format "Clock slew: limit %.1f ps on %s" $limit $name]
}

# Check that every driver of the tree has parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $text "\n"] {
  dict set unannotated [string map {\\ ""} [string trim $line]] 1
}
set bare [lmap label $drivers {
  if {![dict exists $unannotated [string map {\\ ""} $label]]} continue
  set label
}]
if {[llength $bare]} {
  puts "FAIL clock_slew_$mode: [llength $bare] clock-tree drivers have no parasitics, such as [lindex $bare 0]"
  exit 1
}

# Measure each pin at each corner
# A pin's slew is the larger of its rising and falling late slews.
set over {}
set worst_lines {}
foreach corner $::tech_corners {
  set worst [dict create]
  foreach kind [dict keys $counts] {
    dict set worst $kind {-1 ""}
  }
  dict for {label entry} $pins {
    lassign $entry clock kind pin
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      puts "FAIL clock_slew_$mode: no slew at $label at the $corner corner"
      exit 1
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $label]
    }
    set limit [dict get $limits $clock]
    if {$slew > $limit} {
      lappend over [format "%s %s %.1f ps over %.1f ps (%s)" $corner $label $slew $limit $kind]
    }
  }
  foreach kind [dict keys $counts] {
    lassign [dict get $worst $kind] slew label
    set line [format "%-8s %-9s %5d pins, worst %5.1f ps at %s" $corner $kind [dict get $counts $kind] $slew $label]
    puts "Clock slew: $line"
    lappend worst_lines [list $slew $corner $kind $label]
  }
}

# Judge every pin against its clock's limit
lassign [lindex [lsort -real -decreasing -index 0 $worst_lines] 0] slew corner kind label
set limit_text [join [lsort -unique [dict values $limits]] ", "]
set line [format "clock_slew_%s: %d clock-tree pins at 3 corners, worst %.1f ps at %s (%s, %s corner), limit %s ps" \
  $mode [dict size $pins] $slew $label $kind $corner $limit_text]
if {[llength $over] == 0} {
  puts "PASS $line"
} else {
  foreach entry [lrange $over 0 19] {
    puts "Clock slew: over the limit: $entry"
  }
  puts "FAIL $line; [llength $over] pin-corner pairs over"
  exit 1
}
