# Technology setup build

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh tech/build.tcl OUTPUT_DIR"
  exit 2
}
set out_dir [file normalize [lindex $argv 0]]
set tech_src [file dirname [file normalize [info script]]]

# Locate the kit
if {![info exists ::env(FLOW_HOME)]} {
  puts stderr "Tech: FLOW_HOME is not set"
  exit 1
}
set platform [file join $::env(FLOW_HOME) platforms asap7]

set kit(tech_lef) [file join $platform lef asap7_tech_1x_201209.lef]
set kit(tracks) [file join $platform openRoad make_tracks.tcl]
set kit(set_rc) [file join $platform setRC.tcl]
set kit(rcx_rules) [file join $platform rcx_patterns.rules]
set kit(drc_deck) [file join $platform drc asap7.lydrc]
set kit(tapcell) [file join $platform openRoad tapcell.tcl]

set flavours {L R SL}
foreach flavour $flavours {
  set kit(cell_lef,$flavour) [file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

set macros {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
  set kit(macro_lef,$macro) [file join $platform lef $macro.lef]
  set kit(macro_lib,$macro) [file join $platform lib NLDM $macro.lib]
}

# Name the Liberty files of each corner, LVT first, in the kit's release of each family
set vt_names {L LVT R RVT SL SLVT}
set corner_codes {slow SS fast FF typical TT}
set families {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz}
foreach {corner code} $corner_codes {
  set liberty($corner) {}
  foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    foreach {family release suffix} $families {
      lappend liberty($corner) [file join $platform lib NLDM asap7sc7p5t_${family}_${vt}_${code}_nldm_${release}${suffix}]
    }
  }
}

# Check that every kit file is there
set missing 0
foreach key [lsort [array names kit]] {
  if {![file isfile $kit($key)]} {
    puts stderr "Tech: missing kit file $kit($key)"
    incr missing
  }
}
foreach {corner code} $corner_codes {
  foreach path $liberty($corner) {
    if {![file isfile $path]} {
      puts stderr "Tech: missing Liberty $path"
      incr missing
    }
  }
}
if {$missing} {
  exit 1
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.new $path
  puts "Tech: wrote $path"
}

file mkdir $out_dir
puts "Tech: building the setup from $platform"

# Generate the parts
foreach part {make_tracks make_layers make_cells make_setup} {
  source [file join $tech_src $part.tcl]
}
puts "Tech: done"
