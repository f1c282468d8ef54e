# Synthesis with gatesyn

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $out_dir
set_thread_count $threads
puts "Synthesis: $top from [llength $rtl_files] files, $threads threads"

# Read the slow corner
set ::env(TECH_CORNERS) slow
source $build_dir/tech/setup.tcl
set_dont_use $::tech_synth_dont_use
set_tie_cells -high $::tech_tie_high -low $::tech_tie_low

# Read the RTL
# The macros' simulation models stay out, so the macros link to their Liberty
# as black boxes.
foreach file $rtl_files {
  if {[string match */sim/* $file]} {
    error "Synthesis: $file is a simulation model"
  }
}
read_rtl -top $top -include rtl {*}$rtl_files

# Keep registers as written
# Sign-off's RTL check pairs registers by name and cannot follow registers
# that synthesis joins or drops for being constant or equal from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Time ports from the registers' clock
# Port budgets count from the mean clock arrival at the port registers, so a
# zero latency stops gatesyn from shifting them by its estimate of the tree.
set_clock_latency 0 [all_clocks]

# Aim at the placement margin
# The layout must keep this much setup slack after placement with ideal
# clocks, so synthesis counts it as uncertainty on top of the SDC's.
set_clock_uncertainty -setup [expr {35 + $::tech_margin_place_ps}] [all_clocks]

# Keep every clock gate, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "Synthesis: keeping [llength $gates] clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Gate the clocks of register banks
# Every bank that loads on one enable gets LVT clock gates in place of its
# hold multiplexers, one for each group of up to seven registers, and the
# scan step gives each gate scan_en as its test enable. No width is set:
# banks of 8, 16 or 32 bits and more saved less power on the workload. The
# merge and ECC stages of the write datapath load in nearly every cycle of
# a copy, and there the gates cost more power than they saved, so those
# registers keep their multiplexers. So do the line port's output registers:
# their load enable follows the ready input, which arrives 810 ps into the
# cycle, and a clock gate's enable needs about 50 ps more setup than a
# multiplexer and sees a clock that comes about 80 ps earlier.
set_clock_gating -cells ICGx1_ASAP7_75t_L \
  -except {u_write_datapath.encode_* u_write_datapath.residue* u_write_datapath.merge_*
    u_write_datapath.line_wr_* u_write_datapath.g_lane* u_line_streamer.u_request_port.out_*}

# Build
synthesize -effort high -stages $out_dir/stages

# Report against the SDC's own uncertainty
# These reports take ideal clocks and wires by fan-out, with no buffering, so
# their slack lies below that of FLOW-040 in the log.
set_clock_uncertainty -setup 35 [all_clocks]
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt

# Count cells by kind
set counts [dict create registers 0 clock_gates 0 macros 0 buffers 0 inverters 0 ties 0 logic 0 slvt 0 all 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts all
  if {[string match $::tech_slvt_pattern $ref]} {
    dict incr counts slvt
  }
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match ICG* $ref]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(DFF|SDF)} $ref]} {
    dict incr counts registers
  } elseif {[string match TIE* $ref]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } else {
    dict incr counts logic
  }
}
set standard [expr {[dict get $counts all] - [dict get $counts macros]}]
set slvt_share [expr {double([dict get $counts slvt]) / max($standard, 1)}]
set channel [open $out_dir/counts.txt w]
dict for {kind count} $counts {
  puts $channel [format "%-12s %8d" $kind $count]
}
puts $channel [format "%-12s %8.1f%%" slvt_share [expr {100.0 * $slvt_share}]]
puts $channel [format "%-12s %8.1f" report_wns_ps [worst_slack -max]]
close $channel
puts "Synthesis: [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]"
puts [format "Synthesis: SLVT %.1f%% of standard cells, reported worst slack %.1f ps" \
  [expr {100.0 * $slvt_share}] [worst_slack -max]]

write_netlist $out_dir/$top.v
puts "Synthesis: wrote $out_dir/$top.v"

# Hold the SLVT cap
if {$slvt_share > $::tech_slvt_limit} {
  puts stderr [format "Synthesis: SLVT share %.1f%% is over the cap of %.0f%%" \
    [expr {100.0 * $slvt_share}] [expr {100.0 * $::tech_slvt_limit}]]
  exit 1
}
