# Equivalence job for eqcheck

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
if {[llength $argv] != 4} {
  puts stderr "usage: tclsh tools/eqcheck.tcl WORK_DIR NETLIST REFERENCE STAGES"
  exit 2
}
lassign $argv work_dir netlist reference stages
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Work in the real folder
# eqcheck refuses paths through links and inputs in its own folder, so the
# inputs go one folder below it; file normalize resolves the build link.
set work_dir [file normalize $work_dir]
file delete -force $work_dir
file mkdir [file join $work_dir in]
puts "Equivalence: preparing $work_dir"

# Take a netlist for the reference instead
# With EQUIVALENCE_GOLDEN=netlist the reference is a gate-level netlist,
# such as the resynthesis of a changed RTL, and has no findings or boxes.
set golden_netlist [expr {[info exists ::env(EQUIVALENCE_GOLDEN)] && $::env(EQUIVALENCE_GOLDEN) eq "netlist"}]

# Copy a netlist without its scan outputs
# The chains drive scan_out in the layout and the RTL ties it low, so both
# sides lose the port and the check holds scan_en and scan_mode at 0.
proc copy_without_scan_out {netlist copy top} {
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  set module_start [string first "module $top" $text]
  if {$module_start < 0} {
    puts stderr "Equivalence: no module $top in $netlist"
    exit 1
  }
  set header_end [string first ";" $text $module_start]
  set header [string range $text 0 $header_end]
  set body [string range $text $header_end+1 end]
  set header [regsub {,\s*scan_out\M} $header ""]
  set header [regsub {\mscan_out\s*,\s*} $header ""]
  if {![regsub {\n\s*output\s+\[15:0\]\s+scan_out\s*;} $body "\n  wire \[15:0\] scan_out;" body]} {
    puts stderr "Equivalence: no scan_out output in $netlist"
    exit 1
  }
  set channel [open $copy w]
  puts -nonewline $channel $header$body
  close $channel
}

# Copy the reference and the synthesis stages
if {$golden_netlist} {
  copy_without_scan_out $reference [file join $work_dir in golden.v] $top
  set golden_files "'in/golden.v'"
  set candidate_files "'in/net.v'"
} else {
  foreach file [list $reference $reference.boxes [file rootname $reference].findings] {
    file copy $file [file join $work_dir in [file tail $file]]
  }
  set golden_files "\['in/[file tail $reference]', 'in/[file tail $reference].boxes'\]"
  set candidate_files "\['in/net.v', 'in/[file tail $reference].boxes'\]"
}
file copy $stages [file join $work_dir in stages]
copy_without_scan_out $netlist [file join $work_dir in net.v] $top

# Give spare registers the names of the registers that they became
# EQUIVALENCE_NAMES names a file of 'INSTANCE REGISTER' lines, so that the
# check pairs a spare flip-flop of a metal-only change with its register in
# the reference by name.
if {[info exists ::env(EQUIVALENCE_NAMES)] && $::env(EQUIVALENCE_NAMES) ne ""} {
  set channel [open $::env(EQUIVALENCE_NAMES) r]
  set names [read $channel]
  close $channel
  set copy [file join $work_dir in net.v]
  set channel [open $copy r]
  set text [read $channel]
  close $channel
  foreach line [split $names "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      puts stderr "Equivalence: cannot parse '$line' in $::env(EQUIVALENCE_NAMES)"
      exit 1
    }
    lassign $line instance register
    set pattern "(\\s)[regsub -all {[][$.\\]} $instance {\\&}](\\s+\\()"
    if {[regsub -all -- $pattern $text "\\1\\\\$register \\2" text] != 1} {
      puts stderr "Equivalence: instance $instance is not in $netlist exactly once"
      exit 1
    }
    puts "Equivalence: $instance compared as $register"
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
}

# Read the reference's findings
# Where the RTL leaves a value open (an x, an undriven net, a full or parallel
# case), the reference holds an x, and the netlist may take any value there.
set open_kinds {}
if {!$golden_netlist} {
  set channel [open [file rootname $reference].findings r]
  foreach line [split [read $channel] "\n"] {
    set kind [lindex $line 0]
    if {$kind in {x undriven full_case parallel_case} && $kind ni $open_kinds} {
      lappend open_kinds $kind
    }
  }
  close $channel
}
set golden_x free
if {[llength $open_kinds]} {
  set golden_x dont_care
  puts "Equivalence: the RTL leaves values open ([join $open_kinds {, }]), so x in the reference matches any value"
}

# Write the job
source $build_dir/tech/liberty.tcl
set libraries [concat [dict get $::tech_liberty slow] $::tech_macro_liberty]
set job [open [file join $work_dir job.yaml] w]
puts $job "input_paths:"
puts $job "  - $golden_files"
puts $job "  - $candidate_files"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
# A netlist reference powers its data registers up without reset as the
# RTL does, so those of both sides are chosen after the reset.
if {$golden_netlist} {
  puts $job "unset_registers: chosen_after_reset"
}
puts $job "coarse_cells: [expr {$golden_netlist ? false : true}]"
puts $job "clock: \['clk', 'mmu_clk'\]"
# Two clocks need the control rule off; crossings are judged by sign-off.
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, scan_mode: 0}"
# Compare from the state that both resets give, as the RTL leaves data
# registers without a reset. Four ticks cover the two synchronizer stages
# and the synchronous reset behind them.
puts $job "reset: {rst_n: 0, mmu_rst_n: 0}"
puts $job "reset_cycles: 4"
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "budget_wall_s: 3600"
puts $job "threads: $threads"
close $job
puts "Equivalence: wrote [file join $work_dir job.yaml]"
