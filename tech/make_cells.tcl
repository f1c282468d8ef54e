# Cell lists

# Read the cells of each flavour
set cell_suffix {L _ASAP7_75t_L R _ASAP7_75t_R SL _ASAP7_75t_SL}
set all_cells {}
foreach flavour $flavours {
  set names {}
  foreach line [split [read_file $kit(cell_lef,$flavour)] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  set suffix [dict get $cell_suffix $flavour]
  set cells($flavour) [lmap name $names {
    if {![string match *$suffix $name]} {
      puts stderr "Tech: cell $name in the $flavour LEF lacks the suffix $suffix"
      exit 1
    }
    string range $name 0 end-[string length $suffix]
  }]
  puts "Tech: [llength $cells($flavour)] cells of flavour $flavour"
  lappend all_cells {*}$names
}

# Pick the cells of every flavour whose base name fits a rule
proc pick {rule} {
  global flavours cells cell_suffix
  set picked {}
  foreach flavour $flavours {
    foreach base $cells($flavour) {
      if {[apply [list {base} $rule] $base]} {
        lappend picked $base[dict get $cell_suffix $flavour]
      }
    }
  }
  if {![llength $picked]} {
    puts stderr "Tech: no cell fits the rule {$rule}"
    exit 1
  }
  return $picked
}

# Bar cells in every stage
set dont_use {}
set dont_use_groups {}

# Fractional-drive (xp) and x1p5 cells are barred as in the kit's platform,
# which keeps them out to ease routing congestion. The hold and delay buffers
# (HB) stay free for hold repair, and the half filler for fill.
set group [pick {expr {[string match *xp* $base] && ![string match HB*xp67 $base] && $base ne "FILLERxp5"}}]
lappend dont_use_groups "fractional drive" $group
set group [pick {string match *x1p* $base}]
lappend dont_use_groups "x1p5 drive" $group

# DFFHQx4 and DFFLQx4 have Q outputs and no scan twin, so the scan step could
# not replace them.
set group [pick {expr {$base in {DFFHQx4 DFFLQx4}}}]
lappend dont_use_groups "no scan twin" $group

# The design clocks every register on the rising edge and holds no latch;
# the clock gates carry their own.
set group [pick {expr {[string match DFFL* $base] || [string match SDFL* $base]}}]
lappend dont_use_groups "falling edge" $group
set group [pick {expr {[string match DHL* $base] || [string match DLL* $base]}}]
lappend dont_use_groups "latches" $group

# Registers are LVT, as the clock tree is, so that every register has the
# same clock-to-output and clock pin load.
set group [pick {expr {[regexp {^(DFF|SDF)} $base]}}]
set group [lsearch -all -inline -not -glob $group *_L]
lappend dont_use_groups "registers other than LVT" $group

foreach {reason group} $dont_use_groups {
  lappend dont_use {*}$group
  puts "Tech: dont_use [llength $group] cells ($reason)"
}
set dont_use [lsort -unique $dont_use]

# Bar more cells in synthesis
# Scan flops come from the scan step and delay cells from hold repair.
set synth_dont_use [concat [pick {string match SDFH* $base}] [pick {string match HB* $base}]]
puts "Tech: synthesis bars [llength $synth_dont_use] more cells"

# Name the special cells
proc cell {name} {
  global all_cells
  if {[lsearch -exact $all_cells $name] < 0} {
    puts stderr "Tech: the kit has no cell $name"
    exit 1
  }
  return $name
}
set clock_buffers [lmap base {BUFx4 BUFx8 BUFx12} {cell ${base}_ASAP7_75t_L}]
set clock_root_buffer [cell BUFx12_ASAP7_75t_L]
set clock_inverters [lmap base {CKINVDCx8 CKINVDCx12 CKINVDCx16} {cell ${base}_ASAP7_75t_L}]
set hold_buffers [lmap base {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2} {cell ${base}_ASAP7_75t_R}]
set tie_high [list [cell TIEHIx1_ASAP7_75t_L] H]
set tie_low [list [cell TIELOx1_ASAP7_75t_L] L]
set fillers [lmap base {FILLER FILLERxp5} {cell ${base}_ASAP7_75t_L}]
set decaps [lmap base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {cell ${base}_ASAP7_75t_L}]
set tapcell [cell TAPCELL_ASAP7_75t_L]

# Take the tap distance from the kit's tap script
if {![regexp -- {-distance\s+([0-9.]+)} [read_file $kit(tapcell)] -> tap_distance]} {
  puts stderr "Tech: no tap distance in $kit(tapcell)"
  exit 1
}

# Take the site from the cell LEF
if {![regexp {\n\s*SITE\s+(\S+)\s*;} [read_file $kit(cell_lef,L)] -> site]} {
  puts stderr "Tech: no site in $kit(cell_lef,L)"
  exit 1
}

# Name the spare cluster's mix
# Each entry is a cell and its count in one cluster. The tie cells hold
# every input of the cluster and come last.
set spare_mix {}
foreach {base count} {
  SDFHx1 2 XOR2x1 1 XNOR2x1 1 NAND2x1 2 NOR2x1 2 NAND3x1 1 AND2x2 1 OR2x2 1
  AO21x1 1 OA21x2 1 AO22x1 1 AOI22x1 1 INVx2 2 BUFx2 1
} {
  lappend spare_mix [cell ${base}_ASAP7_75t_L] $count
}
lappend spare_mix [lindex $tie_low 0] 2

foreach name [concat $hold_buffers $clock_buffers $clock_inverters $fillers $decaps $tapcell [dict keys $spare_mix]] {
  if {$name in $dont_use} {
    puts stderr "Tech: $name is barred but named for a task"
    exit 1
  }
}

# Write the cell file
proc list_lines {name items} {
  set text "set $name {\n"
  foreach item $items {
    append text "  $item\n"
  }
  append text "}\n"
  return $text
}

set text "# Cell lists\n# Generated by tech/make_cells.tcl from the installed kit; do not edit.\n\n"
append text "# Bar cells in every stage\n"
append text [list_lines ::tech_dont_use $dont_use] "\n"
append text "# Bar more cells in synthesis\n"
append text [list_lines ::tech_synth_dont_use $synth_dont_use] "\n"
append text "# Name cells for each task\n"
append text "set ::tech_site $site\n"
append text "set ::tech_clock_buffers {$clock_buffers}\n"
append text "set ::tech_clock_root_buffer $clock_root_buffer\n"
append text "set ::tech_clock_inverters {$clock_inverters}\n"
append text "set ::tech_hold_buffers {$hold_buffers}\n"
append text "set ::tech_tie_high {$tie_high}\n"
append text "set ::tech_tie_low {$tie_low}\n"
append text "set ::tech_fillers {$fillers}\n"
append text "set ::tech_decaps {$decaps}\n"
append text "set ::tech_tapcell $tapcell\n"
append text "set ::tech_tap_distance $tap_distance\n"
append text "set ::tech_spare_mix {$spare_mix}\n\n"
append text "# Cap the SLVT share of cells\n"
append text "set ::tech_slvt_pattern {*_ASAP7_75t_SL}\n"
append text "set ::tech_slvt_limit 0.32\n"
write_file [file join $out_dir cells.tcl] $text
