# Clock-gate enable timing on the final layout

# Read the final layout with sign-off's parasitics of each corner
source scripts/signoff_layout.tcl
set mode [signoff_open_mode gate_enables GATE_MODE]
set name gate_enables_$mode
signoff_read_mode $mode "Gate enables"

# List the enable pin of every clock gate
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enables [get_pins "[$inst getName]/ENA"]
  }
}
if {[llength $enables] == 0} {
  puts "FAIL $name: no clock gate in $pnr_dir/final.odb"
  exit 1
}
puts "Gate enables: [llength $enables] clock gates"

# Take each enable's worst setup and hold check at each corner
# An enable with no check is untimed, which fails as a miss does.
set failed 0
foreach corner $::tech_corners {
  foreach {check side} {setup max hold min} {
    set untimed {}
    set worst ""
    set worst_pin ""
    foreach pin $enables {
      set paths [find_timing_paths -to $pin -path_delay $side -scene $corner]
      if {[llength $paths] == 0} {
        lappend untimed [get_full_name $pin]
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    set code [dict get $::tech_corner_codes $corner]
    if {[llength $untimed]} {
      puts "FAIL $name $code $check: [llength $untimed] of [llength $enables] enables untimed, such as [lindex $untimed 0]"
      set failed 1
      continue
    }
    set line [format "%s %s %s: %d enables timed, worst %+.1f ps at %s" $name $code $check \
      [llength $enables] $worst $worst_pin]
    if {$worst >= 0} {
      puts "PASS $line"
    } else {
      puts "FAIL $line"
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
