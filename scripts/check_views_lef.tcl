# Hand-off abstract against the pin plan

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set lef_file $views_dir/$top.lef
set netlist $views_dir/$top.v
set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
set def_file $pnr_dir/final.def
source [file join [file dirname [info script]] views_read.tcl]
require_files views_lef [list $lef_file $netlist $def_file]

# Name each port's edge and layer
# North and south pins run on M5 and west and east pins on M4, as the
# floorplan places them; the supply pins are the M9 straps.
set edge_rules {
  {line_*} south M5
  {cmd_* cpl_*} west M4
  {mmu_*} east M4
  {clk rst_n scan_*} north M5
}
proc planned_edge {port} {
  foreach {patterns edge layer} $::edge_rules {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return [list $edge $layer]
      }
    }
  }
  return {}
}

# Read the die from the final DEF
set handle [open $def_file]
set units ""
set die ""
while {[gets $handle line] >= 0 && $die eq ""} {
  regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1
  if {[info exists x1]} {
    set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
  }
}
close $handle
if {$die eq "" || $units eq ""} {
  puts "FAIL views_lef: no UNITS or DIEAREA in $def_file"
  exit 1
}
lassign $die die_width die_height
puts "Views: the final layout's die is $die_width x $die_height um"

# Read the netlist's ports
set ports [lindex [netlist_ports views_lef $netlist $top] 2]
puts "Views: the netlist has [dict size $ports] port bits"

# Read the abstract
# Every line must be one of the statements below; anything else fails.
set handle [open $lef_file]
set number 0
set section ""
set macro ""
set size ""
set pins [dict create]
set obstructions [dict create]
set layer ""
set pin ""
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $line]
      || [regexp {^(UNITS|END UNITS|DATABASE MICRONS \d+ ;|END LIBRARY)$} $line]} {
    continue
  }
  if {[regexp {^MACRO (\S+)$} $line -> macro]} {
    set section macro
  } elseif {$section eq "macro" && [regexp {^(FOREIGN \S+ 0 0|CLASS BLOCK|ORIGIN 0 0) ;$} $line]} {
  } elseif {$section eq "macro" && [regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
    set size [list $width $height]
  } elseif {$section eq "macro" && [regexp {^PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set pins $pin {direction "" use "" shapes {}}
  } elseif {$section eq "pin" && [regexp {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} $line -> value]} {
    dict set pins $pin direction [string tolower $value]
  } elseif {$section eq "pin" && [regexp {^USE (SIGNAL|POWER|GROUND|CLOCK) ;$} $line -> value]} {
    dict set pins $pin use $value
  } elseif {$section eq "pin" && $line eq "PORT"} {
    set section port
  } elseif {$section eq "port" && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
  } elseif {$section eq "port" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    dict with pins $pin {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
  } elseif {$section eq "port" && $line eq "END"} {
    set section pin
  } elseif {$section eq "pin" && $line eq "END $pin"} {
    set section macro
  } elseif {$section eq "macro" && $line eq "OBS"} {
    set section obstruction
  } elseif {$section eq "obstruction" && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
  } elseif {$section eq "obstruction" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
  } elseif {$section eq "obstruction" && $line eq "END"} {
    set section macro
  } elseif {$section eq "macro" && $line eq "END $macro"} {
    set section ""
  } else {
    puts "FAIL views_lef: unread line $number of $lef_file: $line"
    exit 1
  }
}
close $handle
puts "Views: $lef_file holds macro $macro, [dict size $pins] pins, obstructions on [dict size $obstructions] layers"

set failed 0
proc fail {message} {
  puts "FAIL views_lef: $message"
  set ::failed 1
}

# Check the outline against the layout
set tolerance 0.0005
if {$macro ne $top || [llength $size] != 2
    || abs([lindex $size 0] - $die_width) > $tolerance || abs([lindex $size 1] - $die_height) > $tolerance} {
  fail "macro '$macro' of size '$size' is not $top at $die_width x $die_height um"
}

# Check every port's pin, edge and layer
set counts [dict create]
dict for {port direction} $ports {
  if {![dict exists $pins $port]} {
    fail "no pin for port $port"
    continue
  }
  set plan [planned_edge $port]
  if {$plan eq ""} {
    fail "port $port has no planned edge"
    continue
  }
  lassign $plan edge planned_layer
  dict incr counts $edge
  set pin [dict get $pins $port]
  if {[dict get $pin direction] ne $direction || [dict get $pin use] ne "SIGNAL"} {
    fail "pin $port is [dict get $pin direction] [dict get $pin use], the netlist's port is $direction"
  }
  if {![llength [dict get $pin shapes]]} {
    fail "pin $port has no shape"
  }
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x0 y0 x1 y1
    set touches [dict create \
      south [expr {abs($y0) <= $tolerance}] \
      north [expr {abs($y1 - $die_height) <= $tolerance}] \
      west [expr {abs($x0) <= $tolerance}] \
      east [expr {abs($x1 - $die_width) <= $tolerance}]]
    if {$layer ne $planned_layer || ![dict get $touches $edge]} {
      fail "pin $port lies on $layer at ($x0 $y0 $x1 $y1), not on the $edge edge on $planned_layer"
    }
  }
}
dict for {pin values} $pins {
  if {![dict exists $ports $pin] && $pin ni {VDD VSS}} {
    fail "pin $pin is no port of the netlist"
  }
}
puts "Views: port pins by edge: $counts"

# Check the supply pins
foreach {pin use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $pin] || [dict get $pins $pin use] ne $use} {
    fail "no $use pin $pin"
    continue
  }
  set layers [lsort -unique [lmap shape [dict get $pins $pin shapes] {lindex $shape 0}]]
  if {$layers ne "M9"} {
    fail "$pin lies on '$layers', not on M9"
  }
  puts "Views: $pin has [llength [dict get $pins $pin shapes]] shapes on $layers"
}

# Check that the obstructions cover the block on M1 to M7
# The covered area is summed over the grid that the rectangles' edges make.
proc covered_area {rectangles} {
  set xs [lsort -real -unique [concat {*}[lmap r $rectangles {list [lindex $r 0] [lindex $r 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap r $rectangles {list [lindex $r 1] [lindex $r 3]}]]]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
      set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      foreach r $rectangles {
        lassign $r x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
          break
        }
      }
    }
  }
  return $area
}
set die_area [expr {$die_width * $die_height}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set rectangles [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set share [expr {[llength $rectangles] ? 100.0 * [covered_area $rectangles] / $die_area : 0.0}]
  if {$share < 100.0 - 1e-6} {
    fail [format "obstructions cover %.2f%% of the block on %s" $share $layer]
  }
}
puts "Views: obstructions on [join [dict keys $obstructions] { }]"

set line "views_lef: [dict size $ports] port pins on their edges and layers, supply pins on M9, M1 to M7 obstructed"
if {$failed} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
