# Hand-off netlist and parasitics against sign-off timing


set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
set signoff_dir [expr {[info exists ::env(TARGET_SIGNOFF_DIR)] ? $::env(TARGET_SIGNOFF_DIR) : "$build_dir/signoff/$top"}]
set check_dir [expr {[info exists ::env(VIEWS_CHECK_DIR)] ? $::env(VIEWS_CHECK_DIR) : "$build_dir/views_check"}]
source [file join [file dirname [info script]] views_read.tcl]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
if {$mode ni {func shift}} {
  puts "FAIL views_timing: set VIEWS_MODE to func or shift"
  exit 1
}
lassign [views_corner views_timing] corner code
set lower [string tolower $code]
set name "views_timing $mode $code"

# Agree with sign-off within 2 ps
# Both extract the same routed layout with the kit's one set of rules; what
# remains is the rounding of two extraction runs.
set tolerance 2.0

# Check that every file is there
set netlist $views_dir/$top.v
set spef $views_dir/${top}_$lower.spef
set sdc $views_dir/${top}_${mode}_${lower}_block.sdc

# Write the port slacks for the timing model's check instead
# The model is timed with the constraints whose port delays are numbers, so
# the netlist's port slacks for that comparison come from the same file.
set ports_only [expr {[info exists ::env(VIEWS_PORTS)] && $::env(VIEWS_PORTS)}]
if {$ports_only} {
  if {$mode ne "func"} {
    puts "FAIL $name: port slacks are written in func mode only"
    exit 1
  }
  set sdc $views_dir/${top}_${mode}_$lower.sdc
}
require_files $name [list $netlist $spef $sdc $signoff_dir/report.json $build_dir/tech/liberty.tcl $pnr_dir/final.def]

# Read sign-off's figures, from a run of this layout
source scripts/signoff_layout.tcl
if {![signoff_read_layout $signoff_dir $pnr_dir]} {
  puts "FAIL $name: $signoff_dir is not a sign-off run of $pnr_dir/final.def"
  exit 1
}
set handle [open $signoff_dir/report.json]
set report [read $handle]
close $handle
set signoff {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${code}_ns
  if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $report -> value]} {
    puts "FAIL $name: sign-off's report gives no $key"
    exit 1
  }
  dict set signoff $check [expr {1000.0 * $value}]
}
puts [format "Views: sign-off gives %s at %s setup %.1f ps, hold %.1f ps" $mode $code \
  [dict get $signoff setup] [dict get $signoff hold]]

# Read the corner's Liberty, the netlist, the constraints and the parasitics
read_corner_liberty $build_dir $corner
puts "Views: reading $netlist"
read_verilog $netlist
link_design $top
puts "Views: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Views: reading $spef"
read_spef $spef

# Check that every loaded net has parasitics
# The report also lists drivers of nets that nothing reads, such as unused
# adder carry outputs and macro read bits, which extraction leaves out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed 0
set named 0
set unannotated 0
set unloaded 0
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr listed $count
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    puts "FAIL $name: unread line in the annotation report: $line"
    exit 1
  }
  incr named
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    puts "Views: [get_full_name $pin] drives a loaded net that is $kind"
    incr unannotated
  }
}
if {$named != $listed} {
  puts "FAIL $name: the annotation report counts $listed drivers and names $named"
  exit 1
}
puts "Views: $unannotated drivers of loaded nets without whole parasitics; $unloaded drivers of nets that nothing reads"

set failed 0
if {$unannotated > 0} {
  puts "FAIL $name: $unannotated drivers of loaded nets without whole parasitics in $spef"
  set failed 1
}

# Compare the worst slacks with sign-off's
foreach {check side} [expr {$ports_only ? {} : {setup max hold min}}] {
  set slack [worst_slack -$side]
  set reference [dict get $signoff $check]
  set difference [expr {$slack - $reference}]
  set line [format "%s %s: %.1f ps on the views, %.1f ps at sign-off (%+.1f), limit %.0f ps" \
    $name $check $slack $reference $difference $tolerance]
  if {abs($difference) <= $tolerance} {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    set failed 1
  }
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Write each data port's slacks for the comparison with the timing model
if {$ports_only} {
  file mkdir $check_dir
  set ports_file $check_dir/ports_$lower.txt
  set handle [open $ports_file w]
  set count 0
  foreach port [get_ports {line_* cmd_* cpl_* mmu_req_* mmu_rsp_*}] {
    puts $handle [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    incr count
  }
  close $handle
  puts "Views: wrote the slacks of $count data ports to $ports_file"
}

if {$failed} {
  exit 1
}
