# Hand-off views

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : ""}]
if {$step ni {func shift hold model}} {
  error "Views: set VIEWS_STEP to func, shift, hold or model, not '$step'"
}
set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
source $build_dir/tech/setup.tcl

# Take one corner a session
# With several corners loaded, a timing model mixes them: the fast view gets
# the slow clock-to-output, which hides hold at the top.
if {[llength $::tech_corners] != 1} {
  error "Views: set TECH_CORNERS to one corner, not '$::tech_corners'"
}
set corner $::tech_corners
set code [string tolower [dict get $::tech_corner_codes $corner]]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set work_dir $build_dir/views_work/[file tail $views_dir]
file mkdir $views_dir $work_dir
set spef $views_dir/${top}_$code.spef
set model_sdc $work_dir/${top}_func_$code.sdc

read_db $pnr_dir/final.odb

# Take the signed-off parasitics, or extract them once a corner
# After a sign-off run the views carry the parasitics that it timed, since
# the router's own extraction differs from it by up to 3 ps of slack in
# shift mode. Without one the router extracts the wires.
if {$step eq "func"} {
  set signed_off [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : ""}]
  if {$signed_off ne ""} {
    file copy -force $signed_off/[string toupper $code].spef $spef
    puts "Views: parasitics of $signed_off/[string toupper $code].spef"
  } else {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
}
# Name the ports that the mode's clocks come in on
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# Leave the data inputs' wires out of the hold arcs
# The model indexes each arc by the transition at the port and times the
# port's wire inside the arc from an ideal ramp, while a top's driver sees
# that wire as its load. A long wire then makes the arc's data later than
# the block's own with a real driver, which is optimistic for hold (1.1 ps at
# mmu_rsp_write, the longest input wire of release 2.0). The hold step
# characterizes the model once more without the parasitics of every input
# port's net but the clocks', so its hold arcs count no wire delay and no
# slew lost on the wire, and the model step takes its hold arcs from there.
if {$step eq "hold"} {
  read_sdc $model_sdc
  set clock_ports [clock_ports]
  set lumped $work_dir/${top}_hold_$code.spef
  set input [open $spef]
  set output [open $lumped w]
  set section {}
  set left_out 0
  while {[gets $input line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      set section [list $line]
      set drop 0
      continue
    }
    if {![llength $section]} {
      puts $output $line
      continue
    }
    lappend section $line
    if {[regexp {^\*P (\S+) I} $line -> port] && $port ni $clock_ports} {
      set drop 1
    }
    if {[string match "\*END*" $line]} {
      if {$drop} {
        incr left_out
      } else {
        puts $output [join $section "\n"]
      }
      set section {}
    }
  }
  close $input
  close $output
  if {$left_out == 0} {
    error "Views: $spef holds no input port's net to leave out"
  }
  puts "Views: $left_out input port nets left out of the hold arcs' parasitics"
  read_spef $lumped
  file delete $lumped
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${top}_hold -cell_name $top $work_dir/${top}_hold_$code.lib
  puts "Views: wrote $work_dir/${top}_hold_$code.lib"
  exit 0
}
read_spef $spef

# Read a timing model's lines, with the place of each template and each hold arc
proc model_lines {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set templates [dict create]
  set holds [dict create]
  set depth 0
  set pin ""
  set group ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*lu_table_template\s*\((\w+)\)} $line -> name]} {
      set group [list template $name $index $depth]
    } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set group [list timing "" $index $depth]
    } elseif {[regexp {timing_type\s*:\s*hold_} $line] && [lindex $group 0] eq "timing"} {
      lset group 1 $pin
    }
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {[llength $group] && $depth == [lindex $group 3] && $index > [lindex $group 2]} {
      lassign $group kind name start
      if {$kind eq "template"} {
        dict set templates $name [list $start $index]
      } elseif {$name ne ""} {
        dict lappend holds $name [list $start $index]
      }
      set group ""
    }
  }
  return [list $lines $templates $holds]
}

# Write the timing model
# A driving cell on the clock port counts into every arc of the model
# (about 25 ps), so the model is timed without the mode's set_driving_cell
# lines, from the copy that the func step leaves in the work folder. Its
# hold arcs at the data inputs come from the hold step's model.
if {$step eq "model"} {
  set hold_model $work_dir/${top}_hold_$code.lib
  if {![file isfile $hold_model]} {
    error "Views: no $hold_model; run the hold step first"
  }
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  puts [format "Views: model constraints at %s, setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
  set model $views_dir/${top}_$code.lib
  write_timing_model -library_name ${top}_$::env(SPEED_GRADE)_$code -cell_name $top $model.[pid]

  # Replace each data input's hold arcs, with the templates they name
  lassign [model_lines $model.[pid]] lines templates holds
  lassign [model_lines $hold_model] hold_lines hold_templates hold_arcs
  set clock_ports [clock_ports]
  set replaced [dict create]
  set used {}
  dict for {pin places} $hold_arcs {
    if {$pin in $clock_ports} {
      continue
    }
    if {![dict exists $holds $pin] || [llength [dict get $holds $pin]] != [llength $places]} {
      error "Views: $pin has [llength $places] hold arcs in $hold_model and not as many in the model"
    }
    set text {}
    foreach place $places {
      lassign $place start end
      foreach line [lrange $hold_lines $start $end] {
        if {[regexp {_constraint\s*\((\w+)\)} $line -> name]} {
          lappend used $name
          regsub {_constraint\s*\((\w+)\)} $line "_constraint(hold_\\1)" line
        }
        lappend text $line
      }
    }
    dict set replaced [lindex [dict get $holds $pin] 0 0] [list [dict get $holds $pin] $text]
  }
  dict for {pin places} $holds {
    if {$pin ni $clock_ports && ![dict exists $hold_arcs $pin]} {
      error "Views: $pin has hold arcs in the model and none in $hold_model"
    }
  }
  set template_text {}
  foreach name [lsort -unique $used] {
    lassign [dict get $hold_templates $name] start end
    set block [lrange $hold_lines $start $end]
    lset block 0 [regsub {\((\w+)\)} [lindex $block 0] "(hold_\\1)"]
    lappend template_text {*}$block
  }
  set skip [dict create]
  dict for {first entry} $replaced {
    foreach place [lindex $entry 0] {
      lassign $place start end
      for {set index $start} {$index <= $end} {incr index} {
        dict set skip $index 1
      }
    }
  }
  set last_template [lindex [lsort -integer [lmap entry [dict values $templates] {lindex $entry 1}]] end]
  set handle [open $model w]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[dict exists $replaced $index]} {
      puts $handle [join [lindex [dict get $replaced $index] 1] "\n"]
    }
    if {![dict exists $skip $index]} {
      puts -nonewline $handle [lindex $lines $index]
      if {$index < [llength $lines] - 1} {
        puts $handle ""
      }
    }
    if {$index == $last_template} {
      puts $handle "  /* Hold arcs of the data inputs, characterized without the inputs' wires */"
      puts $handle [join $template_text "\n"]
    }
  }
  close $handle
  file delete $model.[pid]
  puts "Views: hold arcs of [dict size $replaced] data inputs taken from $hold_model"
  puts "Views: wrote $model"
  exit 0
}

# Read the mode's constraints with the port budgets on the routed tree
set ::clock_tree_built 1
read_sdc constraints/$step.sdc
set_propagated_clock [all_clocks]
puts [format "Views: %s at %s, setup %.1f ps, hold %.1f ps" $step $corner [worst_slack -max] [worst_slack -min]]

# Split a constraint file into commands, with the files it sources in line
proc constraint_commands {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }

  # Leave out the file's title and the blank lines after it
  if {[string match "#*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} {
    set lines [lrange $lines 1 end]
  }
  set commands {}
  set command ""
  foreach line $lines {
    append command $line
    if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\$} $line]} {
      append command "\n"
      continue
    }
    if {[regexp {^\s*source \[file join \$constraints_dir (\S+)\]\s*$} $command -> name]} {
      lappend commands "" {*}[constraint_commands [file join [file dirname $file] $name]]
    } elseif {![regexp {^\s*set constraints_dir } $command]} {
      lappend commands $command
    }
    set command ""
  }
  return $commands
}

# Find a clock's reference register and its early and late arrival
# at_mean_arrival names the register nearest the mean arrival at the port
# registers, and a port delay with that -reference_pin counts from its late
# arrival for setup at inputs and hold at outputs, and from its early
# arrival otherwise. After a sign-off run the register is the one that its
# constraints took, since two timers can pick different registers at the
# same mean.
proc signed_off_reference {clock} {
  set signed_off [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : ""}]
  if {$signed_off eq ""} {
    return ""
  }
  set file [file dirname $signed_off]/timing/$::step/[string toupper $::code]/effective.sdc
  if {![file isfile $file]} {
    error "Views: no sign-off constraints at $file"
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[string first "-clock \[get_clocks {$clock}\]" $line] >= 0 \
      && [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
      return [get_pins $name]
    }
  }
  error "Views: $file names no reference register for $clock"
}

proc clock_reference {clock} {
  if {![info exists ::references($clock)]} {
    set pin [signed_off_reference $clock]
    if {$pin eq ""} {
      set words [at_mean_arrival $clock]
      set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
      if {[lsearch -exact $words -reference_pin] < 0 || $pin eq ""} {
        error "Views: at_mean_arrival gives $clock no reference register"
      }
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "Views: no rising arrival of $clock at [get_full_name $pin]"
    }
    set ::references($clock) [list [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
  }
  return $::references($clock)
}

# Write a port delay as a number from the clock's edge, and from the register
# The number serves a top that reads the timing model. It loses the credit
# for the clock path that a port path shares with the reference register, up
# to 18 ps at SS on a layout with clock gates, so the block's own constraints
# keep the register named, as sign-off does.
proc port_delay {command args} {
  set ports [expr {$::port_words ne "" ? $::port_words : [lindex $args end]}]
  set clock ""
  set sides {}
  set value ""
  set flags {}
  set referenced 0
  set words [lrange $args 0 end-1]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr i]]
      }
      -at_mean_arrival {
        set referenced 1
      }
      -max - -min {
        lappend sides $word
      }
      default {
        if {[string is double -strict $word]} {
          set value $word
        } else {
          lappend flags $word
        }
      }
    }
  }
  if {$value eq ""} {
    error "Views: $command $args has no delay value"
  }
  if {!$referenced} {
    return
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  lassign [clock_reference $clock] pin early late
  foreach side $sides {
    set late_side [expr {($command eq "set_input_delay") == ($side eq "-max")}]
    set arrival [expr {$late_side ? $late : $early}]
    set number [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lappend ::resolved_lines [concat $command -clock $clock $side [format %.2f $number] $flags $ports]
    lappend ::block_lines [concat $command -clock $clock $side $value \
      -reference_pin "\[get_pins {$pin}\]" $flags $ports]
  }
}

# Evaluate the mode's constraints and write them out with resolved port delays
# The reader evaluates every command so that variables keep their values,
# but only the port delays are written from its results; every other
# command is written as it stands.
set reader [interp create]
foreach name {get_ports get_pins get_cells get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
  $reader eval [list proc $name args [format {
    set patterns {}
    foreach arg $args {
      lappend patterns {*}$arg
    }
    return "\[%s {[join $patterns { }]}\]"
  } $name]]
}
$reader eval {proc at_mean_arrival {clock} {return [list -clock $clock -at_mean_arrival]}}
$reader eval {proc unknown {args} {return ""}}
$reader alias set_input_delay port_delay set_input_delay
$reader alias set_output_delay port_delay set_output_delay

set text "# Bathinda-DMA $step mode of the $::env(SPEED_GRADE) MHz grade at [string toupper $code]\n"
append text "# Written by flow/views.tcl from constraints/$step.sdc, with each port delay counted\n"
append text "# from the clock's edge at the block's pin; do not edit.\n\n"
set block_text "# Bathinda-DMA $step mode of the $::env(SPEED_GRADE) MHz grade at [string toupper $code], for the block's netlist\n"
append block_text "# Written by flow/views.tcl from constraints/$step.sdc, with each port delay counted\n"
append block_text "# from the clock's reference register; do not edit.\n\n"
set arrival_names {}
foreach command [constraint_commands constraints/$step.sdc] {
  set trimmed [string trim $command]
  if {$trimmed eq "" || [string match "#*" $trimmed]} {
    append text $command "\n"
    append block_text $command "\n"
    continue
  }
  if {$trimmed eq "source /opt/signoff/sdc.tcl"} {
    continue
  }

  # Write the period that the speed grade picks, not the choice
  if {[string match "*::env(SPEED_GRADE)*" $trimmed]} {
    $reader eval $command
    if {[string match "switch *" $trimmed]} {
      set line [format "# %s MHz grade\nset core_period %s" $::env(SPEED_GRADE) [$reader eval {set core_period}]]
      append text $line "\n"
      append block_text $line "\n"
    }
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $trimmed -> name clock]} {
    $reader eval $command
    lappend arrival_names $name
    lassign [clock_reference $clock] pin early late mean
    set note [format "# %s reaches its port registers at a mean of %.2f ps; the delays count from\n" $clock $mean]
    append note [format "# %s, at %.2f ps early and %.2f ps late.\n" $pin $early $late]
    append text $note
    append block_text $note
    continue
  }
  set referenced 0
  foreach name $arrival_names {
    if {[regexp "\\$$name\\M" $command]} {
      set referenced 1
    }
  }
  if {$referenced && ![regexp {^set_(input|output)_delay } $trimmed]} {
    error "Views: cannot resolve a port delay inside '$trimmed'"
  }
  if {$referenced} {
    set ::resolved_lines {}
    set ::block_lines {}
    set ::port_words ""
    regexp {\s(\$\w+)\s*$} $trimmed -> ::port_words
    $reader eval $command
    append text [join $::resolved_lines "\n"] "\n"
    append block_text [join $::block_lines "\n"] "\n"
  } else {
    $reader eval $command
    append text $command "\n"
    append block_text $command "\n"
  }
}
interp delete $reader
regsub -all {\n{3,}} $text "\n\n" text
regsub -all {\n{3,}} $block_text "\n\n" block_text
if {[regexp {at_mean_arrival|/opt/|\$(core|mmu)\M} $text$block_text]} {
  error "Views: the $step constraints still hold an unresolved clock arrival"
}

# Write the block's constraints
set handle [open $views_dir/${top}_${step}_${code}_block.sdc w]
puts -nonewline $handle $block_text
close $handle
puts "Views: wrote $views_dir/${top}_${step}_${code}_block.sdc"

# Write the mode's constraints, and the model's copy without driving cells
set handle [open $views_dir/${top}_${step}_$code.sdc w]
puts -nonewline $handle $text
close $handle
puts "Views: wrote $views_dir/${top}_${step}_$code.sdc"
if {$step eq "func"} {
  set dropped 0
  set handle [open $model_sdc w]
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $handle $line
  }
  close $handle
  if {$dropped == 0} {
    error "Views: the func constraints hold no set_driving_cell line to leave out"
  }
  puts "Views: $dropped set_driving_cell lines left out of $model_sdc"
}
if {$step ne "func"} {
  exit 0
}

# Write the abstract and the netlist
# Every corner's func step writes them alike; each file is written under a
# temporary name and renamed, so that sessions run side by side leave whole
# files.
proc publish {file command} {
  set temporary $file.[pid]
  {*}$command $temporary
  file rename -force $temporary $file
}
set fill_cells {}
foreach master [concat $::tech_decaps $::tech_fillers] {
  foreach flavor {L R SL} {
    lappend fill_cells [regsub {_L$} $master "_$flavor"]
  }
}
publish $views_dir/$top.lef {write_abstract_lef -bloat_occupied_layers}
publish $views_dir/$top.v [list write_verilog -remove_cells $fill_cells]
puts "Views: wrote $views_dir/$top.lef and $top.v"
