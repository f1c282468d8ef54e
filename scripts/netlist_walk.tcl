# Layout reading and netlist walks

# Read the setup and a layout, DEF or database
# The setup is sourced at the top level, where its plain variables must stand.
proc read_layout {build_dir layout} {
  uplevel #0 [list source $build_dir/tech/setup.tcl]
  if {[file extension $layout] eq ".def"} {
    read_def $layout
  } else {
    read_db $layout
  }
}

# List a cell's signal and clock pins of one direction
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Find the port or cell pin that drives a net
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none NULL}
}

# Tell a buffer by its pins, one signal in and one out
proc is_buffer {inst} {
  return [expr {![[$inst getMaster] isSequential] && [llength [signal_pins $inst INPUT]] == 1 \
    && [llength [signal_pins $inst OUTPUT]] == 1}]
}

# Trace a clock pin back to its port
# The caller names the test for a cell that the clock passes through, since
# the floorplan check and the scan stitch count pins and the scan check reads
# the Liberty function. Clock gates are passed from GCLK to CLK. An empty
# root means that the pin is tied or driven by logic.
proc clock_root {iterm passes} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      return [$source getName]
    }
    if {$kind eq "none"} {
      return ""
    }
    set inst [$source getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$passes $inst]} {
      set net [[lindex [signal_pins $inst INPUT] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Name the fill, decap and tap cells in every flavor
proc physical_masters {} {
  set physical [dict create]
  foreach master [concat $::tech_fillers $::tech_decaps $::tech_tapcell] {
    foreach flavor {L R SL} {
      dict set physical [regsub {_L$} $master "_$flavor"] 1
    }
  }
  return $physical
}
