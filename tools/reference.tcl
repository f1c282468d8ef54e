# Equivalence reference with gatesyn

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
lassign $argv out_file
set rtl_files [lrange $argv 1 end]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
file mkdir [file dirname $out_file]
puts "Reference: $top from [llength $rtl_files] files"

# Read the slow corner's cells, for the clock gates and macros in the RTL
source $build_dir/tech/liberty.tcl
foreach file [concat [dict get $::tech_liberty slow] $::tech_macro_liberty] {
  read_liberty $file
}

# Read the RTL
read_rtl -top $top -include rtl {*}$rtl_files

# Take the scan outputs off
# They are tied low in the RTL and driven by the chains in the layout, which
# the equivalence check does not judge.
remove_ports scan_out

write_reference -findings [file rootname $out_file].findings $out_file
puts "Reference: wrote $out_file"
