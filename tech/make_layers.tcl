# Layer and wire RC, via cut pitches

# Read the kit's fitted values
# Its file holds set_layer_rc lines in kilohm and fF per um.
foreach line [split [read_file $kit(set_rc)] "\n"] {
  set line [string trim $line]
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> name r c]} {
    set kit_layer_rc($name) [list $r $c]
  } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$} $line -> name r]} {
    set kit_via_r($name) $r
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  if {![info exists kit_layer_rc($name)]} {
    puts stderr "Tech: $kit(set_rc) gives no RC for $name"
    exit 1
  }
}

# Read the extraction rules
# For each metal: the resistance per um, and the coupling and fringe table over
# the metal below it (spacing, coupling, fringe in pF per um).
set rules_lines [split [read_file $kit(rcx_rules)] "\n"]
proc rules_table {lines header} {
  set start [lsearch -exact $lines $header]
  if {$start < 0} {
    error "no '$header' in the extraction rules"
  }
  set index [expr {$start + 1}]
  while {![regexp {^DIST count (\d+) width (\S+)} [lindex $lines $index] -> count width]} {
    incr index
  }
  set rows {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend rows [lrange [lindex $lines $index+$i] 0 3]
  }
  return $rows
}

proc capacitance_at {rows spacing} {
  set previous [lindex $rows 0]
  foreach row $rows {
    if {[lindex $row 0] >= $spacing - 1e-9} {
      lassign $previous s0 cc0 f0
      lassign $row s1 cc1 f1
      set share [expr {$s1 > $s0 ? ($spacing - $s0) / ($s1 - $s0) : 0.0}]
      set cc [expr {$cc0 + $share * ($cc1 - $cc0)}]
      set fringe [expr {$f0 + $share * ($f1 - $f0)}]
      return [expr {1000.0 * (2.0 * $cc + $fringe)}]
    }
    set previous $row
  }
  error "spacing $spacing lies beyond the extraction table"
}

foreach name {M7 M8 M9} {
  set number [string range $name 1 end]
  set resistance_rows [rules_table $rules_lines "Metal $number RESOVER 0"]
  set rules_r($name) [lindex $resistance_rows 0 3]
  set spacing [expr {$layer_pitch($name) - $layer_width($name)}]
  set over_rows [rules_table $rules_lines "Metal $number OVER [expr {$number - 1}]"]
  set rules_c($name) [capacitance_at $over_rows $spacing]
  puts [format "Tech: extraction rules give %s %.4g kilohm/um, %.4g fF/um at %.3f um spacing" \
    $name $rules_r($name) $rules_c($name) $spacing]
}

# Fill in the layers that the kit leaves open
# The kit's fit gave M1 a negative capacitance, clamped to 1e-10. M1 carries
# only pin stubs and rails, so it takes M2's value, which errs on the slow side.
set layer_rc(M1) [list [lindex $kit_layer_rc(M1) 0] [lindex $kit_layer_rc(M2) 1]]

# Take M2 to M7 from the fit to extraction of the routed block
# The kit's values ran up to 55% above that fit (R of M2). The fit is
# committed beside this script and written by scripts/fit_layer_rc.tcl.
set fitted_file [file join [file dirname [info script]] fitted_rc.csv]
set routed_total 0.0
set routed_r 0.0
set routed_c 0.0
foreach line [split [read_file $fitted_file] "\n"] {
  if {[regexp {^(M[2-7]),([0-9.eE+-]+),([0-9.eE+-]+),([0-9.eE+-]+)$} $line -> name r c length]} {
    set layer_rc($name) [list $r $c]
    set routed_total [expr {$routed_total + $length}]
    set routed_r [expr {$routed_r + $r * $length}]
    set routed_c [expr {$routed_c + $c * $length}]
  }
}
foreach name {M2 M3 M4 M5 M6 M7} {
  if {![info exists layer_rc($name)]} {
    puts stderr "Tech: $fitted_file gives no fitted RC for $name"
    exit 1
  }
  puts [format "Tech: %s takes the fitted %.4g kilohm/um and %.4g fF/um" $name {*}$layer_rc($name)]
}

# Placement estimates wires without layers, so it takes the fitted values
# averaged by each layer's share of the routed length.
set signal_rc [list [expr {$routed_r / $routed_total}] [expr {$routed_c / $routed_total}]]
puts [format "Tech: signal wires take %.4g kilohm/um and %.4g fF/um" {*}$signal_rc]

# M8 and M9 have no resistance in the kit, which stops power-grid analysis.
# They take the extraction rules' resistance, and M7's fitted capacitance
# scaled by the rules' ratio between the two layers.
foreach name {M8 M9} {
  set scale [expr {$rules_c($name) / $rules_c(M7)}]
  set layer_rc($name) [list $rules_r($name) [expr {[lindex $layer_rc(M7) 1] * $scale}]]
}

# Derive via cut pitches for the upper grid
# pdngen packs cuts at the LEF spacing, which is below the deck's from V6 up.
# Each pitch is the cut width plus the larger spacing, rounded up to 2 nm so
# that arrays centre on the 1 nm grid.
set lef_lines [split [read_file $kit(tech_lef)] "\n"]
set deck_text [read_file $kit(drc_deck)]
foreach name {V6 V7 V8} {
  set start [lsearch -regexp $lef_lines "^LAYER $name\\s*$"]
  set end [lsearch -start $start -regexp $lef_lines "^END $name\\s*$"]
  set body [join [lrange $lef_lines $start $end] "\n"]
  if {![regexp {CUTCLASS Vx WIDTH ([0-9.]+)} $body -> width] && ![regexp {\n\s*WIDTH ([0-9.]+)\s*;} $body -> width]} {
    puts stderr "Tech: no cut width for $name in the technology LEF"
    exit 1
  }
  if {![regexp {DEFAULT ([0-9.]+)} $body -> lef_spacing] && ![regexp {\n\s*SPACING ([0-9.]+)\s*;} $body -> lef_spacing]} {
    puts stderr "Tech: no cut spacing for $name in the technology LEF"
    exit 1
  }
  set lower [string tolower $name]
  if {![regexp "\\m$lower\\.space\\((\[0-9.\]+)\\.nm" $deck_text -> deck_nm]} {
    puts stderr "Tech: no spacing rule for $name in the deck"
    exit 1
  }
  set spacing [expr {max($lef_spacing, $deck_nm / 1000.0)}]
  set nm [expr {int(ceil(1000.0 * ($width + $spacing) - 1e-6))}]
  set nm [expr {$nm + $nm % 2}]
  set cut_pitch($name) [expr {$nm / 1000.0}]
}

# V8 arrays take 0.114 um, twice the deck's 57 nm spacing, since denser arrays
# between M8 and M9 straps fail sign-off's wire check.
set cut_pitch(V8) [expr {max($cut_pitch(V8), 0.114)}]

foreach name {V6 V7 V8} {
  puts [format "Tech: via %s cut pitch %.3f um" $name $cut_pitch($name)]
}

# Write the layer file
set text "# Layer and wire RC for the pre-route stages\n"
append text "# Generated by tech/make_layers.tcl from the installed kit; do not edit.\n\n"

append text "# Record the layer stack\n"
append text "set ::tech_layers {$metal_layers}\n"
append text "set ::tech_layer_direction {[join [lmap name $metal_layers {list $name $layer_direction($name)}] { }]}\n"
append text "set ::tech_layer_pitch {[join [lmap name $metal_layers {list $name $layer_pitch($name)}] { }]}\n"
append text "set ::tech_signal_layers {M1 M7}\n"
append text "set ::tech_route_layers {M2 M7}\n"
append text "set ::tech_clock_layers {M4 M7}\n"
append text "set ::tech_power_layers {M8 M9}\n"
append text "set ::tech_via_cut_pitch {[join [lmap name {V6 V7 V8} {list $name $cut_pitch($name)}] { }]}\n\n"

append text "# Record layer RC in kilohm and fF per um\n"
append text "set ::tech_layer_rc {\n"
foreach name $metal_layers {
  append text [format "  %s {%.6g %.6g}\n" $name {*}$layer_rc($name)]
}
append text "}\n\n"

append text "# Set layer RC\n"
foreach name $metal_layers {
  append text [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g\n" $name {*}$layer_rc($name)]
}
append text "\n# Set via resistance\n"
foreach name [lsort -dictionary [array names kit_via_r]] {
  append text [format "set_layer_rc -via %s -resistance %.6g\n" $name $kit_via_r($name)]
}

# Clock wires are routed on M4 and up, so their estimate takes M5's values
# (about 19 ohm per um) in place of the kit's 51 ohm per um.
append text "\n# Set wire RC for signals and clocks\n"
append text [format "set_wire_rc -signal -resistance %.6g -capacitance %.6g\n" {*}$signal_rc]
append text "set_wire_rc -clock -layer M5\n"
write_file [file join $out_dir layers.tcl] $text
