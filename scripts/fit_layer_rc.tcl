# Layer R and C fitted to extraction of the routed block

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
set signoff_dir [expr {[info exists ::env(TARGET_SIGNOFF_DIR)] ? $::env(TARGET_SIGNOFF_DIR) : "$build_dir/signoff/$top"}]
set fitted_file [expr {[info exists ::env(FITTED_RC)] ? $::env(FITTED_RC) : "tech/fitted_rc.csv"}]
set ::env(TECH_CORNERS) slow
source $build_dir/tech/setup.tcl

# Check that the sign-off run read this layout
source scripts/signoff_layout.tcl
if {![signoff_read_layout $signoff_dir $pnr_dir]} {
  error "Fit: $signoff_dir is not a sign-off run of $pnr_dir/final.def"
}
read_db $pnr_dir/final.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure each routed net by layer
# Metal in um along the wire's centre line, vias in cuts by cut layer.
puts "Fit: measuring the routed wires of $pnr_dir/final.odb"
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set amounts [dict create]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr amounts [[[$via getBottomLayer] getUpperLayer] getName]
    } else {
      dict incr amounts [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  dict set routed [string map {\\ ""} [$net getName]] $amounts
}
puts "Fit: [dict size $routed] routed nets"

# Read the extraction
# A net's total capacitance stands on its *D_NET line, in pF, and its
# resistors in the *RES section, in ohm.
set spef $signoff_dir/parasitics/SS.spef
puts "Fit: reading $spef"
set names [dict create]
set extracted [dict create]
set section ""
set handle [open $spef]
while {[gets $handle line] >= 0} {
  switch -glob -- $line {
    {\*NAME_MAP*} {
      set section names
    }
    {\*D_NET *} {
      if {![regexp {^\*D_NET (\S+) (\S+)} $line -> id capacitance]} {
        error "Fit: unread line in $spef: $line"
      }
      set name [string map {\\ ""} [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
      set resistance 0.0
      set section net
    }
    {\*RES*} {
      set section resistors
    }
    {\*END*} {
      dict set extracted $name [list [expr {$resistance / 1000.0}] [expr {$capacitance * 1000.0}]]
      set section ""
    }
    {\*PORTS*} {
      set section ""
    }
    default {
      if {$section eq "names" && [regexp {^(\*\d+) (.+)$} $line -> id name]} {
        dict set names $id $name
      } elseif {$section eq "resistors" && [regexp {(\S+)\s*$} $line -> value]} {
        set resistance [expr {$resistance + $value}]
      }
    }
  }
}
close $handle
puts "Fit: [dict size $extracted] extracted nets"

# Pair nets and sum what each layer holds
set pairs {}
set totals [dict create]
set unpaired 0
dict for {name amounts} $routed {
  if {![dict exists $extracted $name]} {
    incr unpaired
    continue
  }
  set metal 0
  dict for {layer amount} $amounts {
    dict incr totals $layer $amount
    if {[string match M* $layer]} {
      incr metal $amount
    }
  }
  if {$metal > 0} {
    lappend pairs [list $amounts {*}[dict get $extracted $name]]
  }
}
set metals [lmap layer $::tech_layers {expr {[dict exists $totals $layer] ? $layer : [continue]}}]
set vias [lsort [lmap layer [dict keys $totals] {expr {[string match V* $layer] ? $layer : [continue]}}]]
puts "Fit: [llength $pairs] nets with metal in both; $unpaired routed nets not in the extraction"
puts "Fit: metal on $metals, cuts on $vias"

# Fit by least squares over the nets
# R takes the metal lengths and the via cuts. C takes the metal lengths
# alone, since the setup gives vias no capacitance before routing; the
# fitted C carries the vias' share.
proc least_squares {pairs terms field} {
  global dbu
  set count [llength $terms]
  set normal [lrepeat $count [lrepeat $count 0.0]]
  set right [lrepeat $count 0.0]
  set squares 0.0
  foreach pair $pairs {
    set amounts [lindex $pair 0]
    set value [lindex $pair $field]
    set row [lmap term $terms {
      expr {![dict exists $amounts $term] ? 0.0 : [string match M* $term] ? double([dict get $amounts $term]) / $dbu : double([dict get $amounts $term])}
    }]
    for {set i 0} {$i < $count} {incr i} {
      set x [lindex $row $i]
      if {$x == 0.0} {
        continue
      }
      lset right $i [expr {[lindex $right $i] + $x * $value}]
      for {set j 0} {$j < $count} {incr j} {
        lset normal $i $j [expr {[lindex $normal $i $j] + $x * [lindex $row $j]}]
      }
    }
    set squares [expr {$squares + $value * $value}]
  }

  # Gauss-Jordan with partial pivoting
  for {set i 0} {$i < $count} {incr i} {
    lset normal $i [concat [lindex $normal $i] [lindex $right $i]]
  }
  for {set column 0} {$column < $count} {incr column} {
    set pivot $column
    for {set row $column} {$row < $count} {incr row} {
      if {abs([lindex $normal $row $column]) > abs([lindex $normal $pivot $column])} {
        set pivot $row
      }
    }
    if {[lindex $normal $pivot $column] == 0.0} {
      error "Fit: [lindex $terms $column] cannot be told apart from the other layers"
    }
    set swap [lindex $normal $column]
    lset normal $column [lindex $normal $pivot]
    lset normal $pivot $swap
    for {set row 0} {$row < $count} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $normal $row $column] / [lindex $normal $column $column]}]
      lset normal $row [lmap a [lindex $normal $row] b [lindex $normal $column] {expr {$a - $factor * $b}}]
    }
  }
  set solution [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set solution [lindex $terms $i] [expr {[lindex $normal $i $count] / [lindex $normal $i $i]}]
  }

  # Residual over the nets, against their total
  set residual 0.0
  foreach pair $pairs {
    set amounts [lindex $pair 0]
    set estimate 0.0
    dict for {term unit} $solution {
      if {[dict exists $amounts $term]} {
        set amount [dict get $amounts $term]
        set estimate [expr {$estimate + $unit * ([string match M* $term] ? double($amount) / $dbu : $amount)}]
      }
    }
    set residual [expr {$residual + ($estimate - [lindex $pair $field]) ** 2}]
  }
  dict set solution residual [expr {sqrt($residual / $squares)}]
  return $solution
}

set resistance [least_squares $pairs [concat $metals $vias] 1]
set capacitance [least_squares $pairs $metals 2]
puts [format "Fit: residual %.1f%% of net resistance, %.1f%% of net capacitance (root mean square)" \
  [expr {100 * [dict get $resistance residual]}] [expr {100 * [dict get $capacitance residual]}]]

# Write the table
set handle [open $fitted_file w]
puts $handle "# Layer R and C fitted to extraction of the routed block"
puts $handle "# Generated by scripts/fit_layer_rc.tcl; do not edit."
puts $handle "# Layout $pnr_dir/final.odb, extraction $spef, [llength $pairs] nets."
puts $handle [format "# Residual %.1f%% of net resistance and %.1f%% of net capacitance." \
  [expr {100 * [dict get $resistance residual]}] [expr {100 * [dict get $capacitance residual]}]]
puts $handle "# Metal rows: kilohm and fF per um, routed um. Via rows: kilohm per cut, routed cuts."
puts $handle "layer,resistance,capacitance,routed"
foreach layer $metals {
  set line [format "%s,%.6g,%.6g,%.1f" $layer [dict get $resistance $layer] [dict get $capacitance $layer] \
    [expr {double([dict get $totals $layer]) / $dbu}]]
  puts $handle $line
  puts "Fit: $line"
}
foreach layer $vias {
  set line [format "%s,%.6g,,%d" $layer [dict get $resistance $layer] [dict get $totals $layer]]
  puts $handle $line
  puts "Fit: $line"
}
close $handle
puts "Fit: wrote $fitted_file"
