# Sign-off run of a layout

# Tell whether a sign-off run read this final DEF
# Its report holds the hash of the DEF that it read.
proc signoff_read_layout {signoff_dir pnr_dir} {
  set handle [open $signoff_dir/report.json]
  set report [read $handle]
  close $handle
  set layout_hash [lindex [exec sha256sum $pnr_dir/final.def] 0]
  return [expr {[regexp {"[^"]*final\.def": "([0-9a-f]+)"} $report -> signoff_hash] && $signoff_hash eq $layout_hash}]
}
