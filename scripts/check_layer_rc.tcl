# Pre-route layer R and C against the fit to extraction

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set layers_file $build_dir/tech/layers.tcl
set fitted_file [expr {[info exists ::env(FITTED_RC)] ? $::env(FITTED_RC) : "tech/fitted_rc.csv"}]
set tolerance 10.0

# Read the values that the stages before routing set
set setup [dict create]
set handle [open $layers_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c]} {
    dict set setup $layer [list $r $c]
  }
}
close $handle
puts "Layer RC: [dict size $setup] layers set in $layers_file"

# Read the fitted table
set fitted [dict create]
set handle [open $fitted_file]
while {[gets $handle line] >= 0} {
  # Via rows are terms of the resistance fit, not judged here
  if {[string match "#*" $line] || $line eq "layer,resistance,capacitance,routed" || [regexp {^V\d+,} $line]} {
    continue
  }
  if {[regexp {^(M\d+),([^,]+),([^,]+),([^,]+)$} $line -> layer r c length]
      && [string is double -strict $r] && [string is double -strict $c] && [string is double -strict $length]
      && $r > 0 && $c > 0} {
    dict set fitted $layer [list $r $c $length]
  } else {
    puts "FAIL layer_rc: unread line in $fitted_file: $line"
    exit 1
  }
}
close $handle
puts "Layer RC: [dict size $fitted] layers fitted in $fitted_file"
if {[dict size $setup] == 0 || [dict size $fitted] == 0} {
  puts "FAIL layer_rc: no layer to compare"
  exit 1
}

# Compare layer by layer
set failed 0
proc deviation {value reference} {
  return [expr {100.0 * ($value - $reference) / $reference}]
}

set compared 0
dict for {layer values} $setup {
  lassign $values r c
  if {![dict exists $fitted $layer]} {
    puts "SKIP layer_rc $layer: no fitted value; the fit leaves out layers that carry no routed signal wire"
    continue
  }
  lassign [dict get $fitted $layer] fitted_r fitted_c length
  set r_off [deviation $r $fitted_r]
  set c_off [deviation $c $fitted_c]
  set line [format "layer_rc %s: R %.4g against %.4g kilohm/um (%+.1f%%), C %.4g against %.4g fF/um (%+.1f%%), %.0f um routed, limit %.0f%%" \
    $layer $r $fitted_r $r_off $c $fitted_c $c_off $length $tolerance]
  if {abs($r_off) <= $tolerance && abs($c_off) <= $tolerance} {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failed
  }
  incr compared
}
dict for {layer values} $fitted {
  if {![dict exists $setup $layer]} {
    puts "FAIL layer_rc $layer: fitted, but the setup sets no RC for it"
    incr failed
  }
}

puts "Layer RC: $compared layers compared, $failed failed"
if {$failed > 0 || $compared == 0} {
  exit 1
}
