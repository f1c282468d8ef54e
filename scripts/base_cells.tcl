# Cell table of a layout

set layout [expr {[info exists ::env(BASE_LAYOUT)] ? $::env(BASE_LAYOUT) : "build/pnr/final.odb"}]
set table [expr {[info exists ::env(BASE_TABLE)] ? $::env(BASE_TABLE) : "build/base/cells.txt"}]
if {![file exists $layout]} {
  puts "FAIL base_cells: no layout $layout"
  exit 1
}
read_db $layout
puts "Base: reading $layout"

# Write one line a cell, sorted by name
# The group is the instance's top-level unit, or its kind for the cells
# that the flow adds, so that a difference can be traced to a unit.
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    set group $unit
  } elseif {[regexp {^(spare|FILLER|TAP|PHY|clkbuf|clkload|hold|rebuffer|split|load_slew|max_length|wire|input|output)} $name -> kind]} {
    set group $kind
  } else {
    set group other
  }
  lappend lines [list $group $name [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
file mkdir [file dirname $table]
set channel [open $table w]
foreach line [lsort -index 1 $lines] {
  puts $channel [join $line " "]
}
close $channel
puts "Base: wrote [llength $lines] cells to $table"
