# Sign-off run of a layout

# Read the build, layout, sign-off and constraint folders from the environment
proc signoff_folders {} {
  global build_dir pnr_dir signoff_dir sdc_dir
  set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
  set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
  set signoff_dir [expr {[info exists ::env(TARGET_SIGNOFF_DIR)] ? $::env(TARGET_SIGNOFF_DIR) : "$build_dir/signoff/bathinda_dma"}]
  set sdc_dir [expr {[info exists ::env(TARGET_SDC_DIR)] ? $::env(TARGET_SDC_DIR) : "constraints"}]
}

# Tell whether a sign-off run read this final DEF
# Its report holds the hash of the DEF that it read.
proc signoff_read_layout {signoff_dir pnr_dir} {
  set handle [open $signoff_dir/report.json]
  set report [read $handle]
  close $handle
  set layout_hash [lindex [exec sha256sum $pnr_dir/final.def] 0]
  if {[regexp {"[^"]*final\.def": "([0-9a-f]+)"} $report -> signoff_hash]} {
    return [expr {$signoff_hash eq $layout_hash}]
  }

  # Take the layout that a run of some checks exported into its folder
  # Such a run lists no DEF among its inputs.
  if {![file exists $signoff_dir/layout/final.def]} {
    return 0
  }
  return [expr {[lindex [exec sha256sum $signoff_dir/layout/final.def] 0] eq $layout_hash}]
}

# Read the technology at the given corners and the final layout
# The check called name fails when the sign-off run read another layout.
proc signoff_open_layout {name corners} {
  global build_dir pnr_dir signoff_dir

  # Source the setup at the top level, where its plain variables must stand
  set ::env(TECH_CORNERS) $corners
  uplevel #0 [list source $build_dir/tech/setup.tcl]

  # Check that the sign-off run read this layout
  if {![signoff_read_layout $signoff_dir $pnr_dir]} {
    puts "FAIL $name: $signoff_dir is not a sign-off run of $pnr_dir/final.def"
    exit 1
  }

  # Read the layout
  read_db $pnr_dir/final.odb
}
