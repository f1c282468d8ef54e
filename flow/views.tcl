# Hand-off views

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
source $build_dir/tech/setup.tcl

# Take one corner a session
# With several corners loaded, a timing model mixes them: the fast view gets
# the slow clock-to-output, which hides hold at the top.
if {[llength $::tech_corners] != 1} {
  error "Views: set TECH_CORNERS to one corner, not '$::tech_corners'"
}
set corner $::tech_corners
set code [string tolower [dict get $::tech_corner_codes $corner]]
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/pnr/final.odb

# Write the constraints without set_driving_cell
# A driving cell on the clock port counts into every arc of the model
# (about 25 ps), so the model's constraints leave it out. The copies go to
# the build folder, and the mode's files source each other from there.
set model_sdc_dir $views_dir/model_sdc_$code
file mkdir $model_sdc_dir
set dropped 0
foreach file [glob constraints/*.sdc] {
  set input [open $file]
  set output [open $model_sdc_dir/[file tail $file] w]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}
if {$dropped == 0} {
  error "Views: the constraints hold no set_driving_cell line to leave out"
}
puts "Views: $dropped set_driving_cell lines left out of $model_sdc_dir"
set ::clock_tree_built 1
read_sdc $model_sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $views_dir/bathinda_dma_$code.spef
read_spef $views_dir/bathinda_dma_$code.spef
puts [format "Views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing model
write_timing_model -library_name bathinda_dma_$code -cell_name bathinda_dma $views_dir/bathinda_dma_$code.lib
puts "Views: wrote $views_dir/bathinda_dma_$code.lib and bathinda_dma_$code.spef"

# Write the abstract, netlist and constraints
# Every session writes them alike; each file is written under a temporary
# name and renamed, so that sessions run side by side leave whole files.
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
publish $views_dir/bathinda_dma.lef {write_abstract_lef -bloat_occupied_layers}
publish $views_dir/bathinda_dma.v [list write_verilog -remove_cells $fill_cells]
file mkdir $views_dir/constraints
foreach file [glob constraints/*.sdc] {
  publish $views_dir/constraints/[file tail $file] [list file copy -force $file]
}
puts "Views: wrote $views_dir/bathinda_dma.lef, bathinda_dma.v and constraints/"
