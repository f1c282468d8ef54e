# Shared steps of the view read-back checks

# Take the corner from VIEWS_CORNER, with its code
proc views_corner {check} {
  set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
  set codes {slow SS typical TT fast FF}
  if {![dict exists $codes $corner]} {
    puts "FAIL $check: set VIEWS_CORNER to slow, typical or fast"
    exit 1
  }
  return [list $corner [dict get $codes $corner]]
}

# Read the kit's and the macros' Liberty of a corner, as the setup names them
# The kit's warnings about timing groups on output pins are left out.
proc read_corner_liberty {build_dir corner} {
  suppress_msg 1212
  source $build_dir/tech/liberty.tcl
  foreach file [concat [dict get $::tech_liberty $corner] $::tech_macro_liberty] {
    read_liberty $file
  }
}

# Stop at the first missing file
proc require_files {check files} {
  foreach file $files {
    if {![file isfile $file]} {
      puts "FAIL $check: no $file"
      exit 1
    }
  }
}

# Read the netlist's port declarations
# They follow the module line, and the first wire or instance ends them.
# Returns the port names, the declaration lines and each bit's direction.
proc netlist_ports {check netlist top} {
  set handle [open $netlist]
  set header {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(wire|assign)\M|^\s*(?!module\M)\w+ \S+ \(} $line]} {
      break
    }
    append header $line "\n"
  }
  close $handle
  if {![regexp {module (\w+) \(([^;]*)\);\n(.*)$} $header -> module port_list body] || $module ne $top} {
    puts "FAIL $check: no module $top in $netlist"
    exit 1
  }
  set names [lmap word [split $port_list ","] {string trim $word}]
  set declarations {}
  set declared {}
  set bits [dict create]
  foreach line [split $body "\n"] {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction high low port]} {
      if {$high eq ""} {
        dict set bits $port $direction
      } else {
        for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} {
          dict set bits "$port\[$i\]" $direction
        }
      }
      lappend declarations [string trim $line]
      lappend declared $port
    } elseif {[string trim $line] ne ""} {
      puts "FAIL $check: unread line in the port declarations of $netlist: $line"
      exit 1
    }
  }
  if {[lsort $declared] ne [lsort $names]} {
    puts "FAIL $check: the netlist declares [llength $declared] of its [llength $names] ports"
    exit 1
  }
  return [list $names $declarations $bits]
}
