# Clock-path slew limit in the constraints

set sdc_dir [expr {[info exists ::env(TARGET_SDC_DIR)] ? $::env(TARGET_SDC_DIR) : "constraints"}]
set files [lsort [glob -nocomplain -directory $sdc_dir *.sdc]]
puts "Clock slew: reading [llength $files] SDC files in $sdc_dir"
if {[llength $files] == 0} {
  puts "FAIL clock_slew: no SDC file in $sdc_dir"
  exit 1
}

# Find set_max_transition with -clock_path
# Continued lines are joined first, so that an option on a later line counts.
set found {}
foreach file $files {
  set handle [open $file]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\M.*\s-clock_path\M} $line]} {
      lappend found "$file: [string trim $line]"
    }
  }
}

if {[llength $found] == 0} {
  puts "PASS clock_slew: does not apply; no SDC in $sdc_dir sets set_max_transition -clock_path, so there is no clock-path slew limit to meet"
} else {
  foreach entry $found {
    puts "Clock slew: $entry"
  }
  puts "FAIL clock_slew: the target applies to the commands above, and this script does not measure clock-path slew"
  exit 1
}
