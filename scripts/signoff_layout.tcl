# Sign-off run of a layout

# Read the build, layout, sign-off and constraint folders from the environment
proc signoff_folders {} {
  global build_dir pnr_dir signoff_dir sdc_dir
  set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
  set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
  set pnr_dir [expr {[info exists ::env(TARGET_PNR_DIR)] ? $::env(TARGET_PNR_DIR) : "$build_dir/pnr"}]
  set signoff_dir [expr {[info exists ::env(TARGET_SIGNOFF_DIR)] ? $::env(TARGET_SIGNOFF_DIR) : "$build_dir/signoff/$top"}]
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

# Pick a check's mode and read the final layout with sign-off's parasitics
# The mode comes from the named environment variable and must have an SDC in
# the constraint folder, or else the check fails.
proc signoff_open_mode {check variable} {
  global sdc_dir signoff_dir
  signoff_folders
  set mode [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$mode eq "" || ![file exists $sdc_dir/$mode.sdc]} {
    puts "FAIL $check: $variable is '$mode', which names no SDC in $sdc_dir"
    exit 1
  }

  # Read the layout and each corner's parasitics
  signoff_open_layout ${check}_$mode "slow typical fast"
  foreach {corner file} {slow SS.spef typical TT.spef fast FF.spef} {
    read_spef -corner $corner $signoff_dir/parasitics/$file
  }
  return $mode
}

# Read a mode's constraints on the propagated clock tree
proc signoff_read_mode {mode label} {
  global pnr_dir signoff_dir sdc_dir
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  puts "$label: $mode mode from $sdc_dir/$mode.sdc on $pnr_dir/final.odb, parasitics of $signoff_dir"
}
