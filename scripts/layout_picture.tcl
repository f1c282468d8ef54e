# Layout picture

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/pnr/6_place.def"}]
set picture [expr {[info exists ::env(LAYOUT_PNG)] ? $::env(LAYOUT_PNG) : "$build_dir/pnr/layout.png"}]

# Read the setup's LEF files and the layout
# Only the read_lef lines are run: the rest of the setup times a linked
# netlist, which a DEF read here does not give.
set handle [open $build_dir/tech/setup.tcl]
foreach line [split [read $handle] "\n"] {
  if {[string match "read_lef *" $line]} {
    eval $line
  }
}
close $handle
read_def $layout
puts "Picture: read $layout"

# Write the picture with signal and clock wires, without the grid or pins
# A placed layout has no wires, so it shows the macros and rows alone.
# Standard cells are drawn only where a row (0.27 um) takes a pixel or more,
# so the picture keeps 0.25 um a pixel, about 1000 pixels across.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $picture
puts "Picture: wrote $picture"
