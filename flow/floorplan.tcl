# Floorplan

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "bathinda_dma"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
source $build_dir/tech/setup.tcl

# Read netlist and constraints
read_verilog $build_dir/synth/$top.v
link_design $top
read_sdc $flow_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Size the core for the starting utilization
set target_utilization 0.52
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site_object [$lib findSite $::tech_site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [microns [$site_object getHeight]]
set site_width [microns [$site_object getWidth]]

# Size the core that this netlist needs
# The core is exactly 2:1 at the target utilization or just below it, with
# the height a whole number of rows and the width a whole number of sites.
set core_area_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set rows_needed [expr {int(ceil(sqrt($core_area_needed / 2.0) / $row_height))}]
set sites_needed [expr {int(round(2 * $rows_needed * $row_height / $site_width))}]

# Keep each design's outline fixed from its RTL freeze
# An outline is frozen as the core's rows and sites. Release 2.1's was sized
# from its frozen RTL's synthesized netlist, and the derivative's from its
# first synthesis. A netlist that would need another outline is reported,
# not followed. A design with no frozen outline takes the one that its
# netlist needs.
set frozen_outlines {
  bathinda_dma {442 4420}
  bathinda_dma_large {451 4510}
}
if {[dict exists $frozen_outlines $top]} {
  lassign [dict get $frozen_outlines $top] rows sites
  if {$rows_needed != $rows} {
    puts "Floorplan: this netlist would take $rows_needed rows at [expr {round(100 * $target_utilization)}]%; the frozen outline has $rows"
  }
} else {
  set rows $rows_needed
  set sites $sites_needed
  puts "Floorplan: $top has no frozen outline; this netlist takes $rows rows of $sites sites at [expr {round(100 * $target_utilization)}]%"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Leave four rows between die and core for the pins' wires
set core_margin [expr {4 * $row_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
puts [format "Floorplan: core %.3f x %.3f um (%.1f um2), %d rows of %d sites" \
  $core_width $core_height [expr {$core_width * $core_height}] $rows $sites]
puts [format "Floorplan: die %.3f x %.3f um (%.1f um2)" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "Floorplan: utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $::tech_site

# Make tracks and routing layers
source $build_dir/tech/tracks.tcl
set_routing_layers -signal [join $::tech_route_layers -] -clock [join $::tech_clock_layers -]

# Sort macros by instance name
# In bathinda_dma_large the IOTLB macros share the staging macros' master,
# so only the name tells them apart.
set staging {}
set context {}
set iotlb {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {g_lane\\?\[(\d+)\\?\][./]u_ram[./]u_macro$} $name -> lane]} {
    lappend staging [list $lane $inst]
  } elseif {[regexp {g_bank\\?\[(\d+)\\?\][./]u_ram[./]u_macro$} $name -> bank]} {
    lappend context [list $bank $inst]
  } elseif {[regexp {g_way\\?\[(\d+)\\?\][./]u_(tag|ppn)_ram[./]u_macro$} $name -> way kind]} {
    lappend iotlb [list $way $kind $inst]
  } else {
    error "Floorplan: macro $name is neither a staging, a context nor an IOTLB macro"
  }
}
foreach {group count} [list staging 8 context 4 iotlb 8] {
  if {[llength [set $group]] != $count} {
    error "Floorplan: found [llength [set $group]] $group macros, expected $count"
  }
}

# Check that each group has one master
# Each group's rows and channels are sized from its first macro.
foreach {group label} {staging staging context context iotlb IOTLB} {
  set masters [lsort -unique [lmap entry [set $group] {[[lindex $entry end] getMaster] getName}]]
  if {[llength $masters] != 1} {
    error "Floorplan: the $label macros have the masters $masters, expected one"
  }
  puts "Floorplan: [llength [set $group]] $label macros of $masters"
}
set staging [lsort -integer -index 0 $staging]
set context [lsort -integer -index 0 $context]

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Macros sit on the site grid in x. In y they sit on rows whose pitch also fits
# the M4 tracks (0.27 and 0.048 um), so that every left-edge pin lies on a track.
set macro_y_grid 2.16
proc snap_x {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}
proc snap_y_down {y} {
  return [expr {floor($y / $::macro_y_grid + 1e-6) * $::macro_y_grid}]
}
proc snap_y_up {y} {
  return [expr {ceil($y / $::macro_y_grid - 1e-6) * $::macro_y_grid}]
}

# Size the channel at each macro's pin edge
# Hold repair puts about five buffers on each macro input. The channel takes
# them at 40% of its rows, beside the keep-out.
set halo 1.0
set south_band 40.0
set mmu_strip 6.0
set hold_master [$db findMaster [lindex $::tech_hold_buffers 0]]
set hold_area [expr {[microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
foreach inst $macros {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists channel($name)]} {
    continue
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set width [expr {$halo + 5 * $inputs * $hold_area / (0.4 * [microns [$master getHeight]])}]
  set channel($name) [expr {ceil($width / $site_width) * $site_width}]
  puts [format "Floorplan: %s has %d inputs, channel %.2f um" $name $inputs $channel($name)]
}

# Order the south pins by lane
set lane_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  set pins {}
  for {set bit [expr {72 * $lane}]} {$bit < 72 * $lane + 72} {incr bit} {
    lappend pins "line_rd_data\[$bit\]"
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend pins "line_wr_be\[$bit\]"
  }
  for {set bit [expr {72 * $lane}]} {$bit < 72 * $lane + 72} {incr bit} {
    lappend pins "line_wr_data\[$bit\]"
  }
  lappend lane_pins $pins
}

proc bus_bits {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      if {![info exists index]} {
        set index 0
      }
      lappend names [list $index $name]
      unset index
    }
  }
  return [lmap pair [lsort -integer -index 0 $names] {lindex $pair 1}]
}

set request_pins [concat \
  [bus_bits line_rd_valid] [bus_bits line_rd_ready] [bus_bits line_rd_tag*] [bus_bits line_wr_addr*] \
  [bus_bits line_req_valid] [bus_bits line_req_ready] [bus_bits line_req_tag*] [bus_bits line_req_addr*]]

# Put the write handshake between lanes 3 and 4
# line_wr_ready chooses the load of every write data register in all eight
# lanes, 266 ps after its pin at 900 MHz, so it enters at the middle of the
# lanes rather than at the east end.
set write_handshake_pins [concat [bus_bits line_wr_valid] [bus_bits line_wr_ready]]
set south_pins [concat {*}[lrange $lane_pins 0 3] $write_handshake_pins {*}[lrange $lane_pins 4 7] $request_pins]
set west_pins [concat [bus_bits cmd_valid] [bus_bits cmd_ready] [bus_bits cmd_data*] \
  [bus_bits cpl_valid] [bus_bits cpl_ready] [bus_bits cpl_data*]]
set east_pins [concat [bus_bits mmu_req_*] [bus_bits mmu_clk] [bus_bits mmu_rst_n] [bus_bits mmu_rsp_*]]

# Check that every port has a side
set placed_names [concat $south_pins $west_pins $east_pins [bus_bits clk] [bus_bits rst_n] [bus_bits scan_*]]
foreach term [$block getBTerms] {
  if {[lsearch -exact $placed_names [$term getName]] < 0} {
    error "Floorplan: port [$term getName] has no side"
  }
}

# Place south pins at an even pitch
puts "Floorplan: placing [llength $south_pins] pins on the south edge"
set pitch [expr {$core_width / [llength $south_pins]}]
set index 0
foreach name $south_pins {
  set x [expr {$core_x0 + ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}
set lane_width [expr {[llength [lindex $lane_pins 0]] * $pitch}]

# Place command and completion pins on the west edge above the band
puts "Floorplan: placing [llength $west_pins] pins on the west edge"
set span_y0 [expr {$core_y0 + $south_band}]
set pitch [expr {($core_y1 - $span_y0) / [llength $west_pins]}]
set index 0
foreach name $west_pins {
  set y [expr {$core_y1 - ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  incr index
}

# Place MMU pins on the east edge above the band
puts "Floorplan: placing [llength $east_pins] pins on the east edge"
set pitch [expr {($core_y1 - $span_y0) / [llength $east_pins]}]
set index 0
foreach name $east_pins {
  set y [expr {$core_y1 - ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# Place clock, reset and scan pins on the north edge
# Chain k snakes through the k-th strip of the core and starts and ends at its top.
puts "Floorplan: placing clock, reset and scan pins on the north edge"
set strip_width [expr {$core_width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {$core_x0 + $chain * $strip_width}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 \
    -location [list [expr {$x + 0.25 * $strip_width}] $die_height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 \
    -location [list [expr {$x + 0.75 * $strip_width}] $die_height] -force_to_die_boundary
}
set middle [expr {$core_x0 + 0.5 * $core_width}]
foreach {name offset} {clk 0.0 rst_n 1.0 scan_en -1.0 scan_mode 2.0} {
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle + $offset + 0.5 * $strip_width}] $die_height] \
    -force_to_die_boundary
}

# Stack the macro rows in their columns
# The staging row stands on the south band, and the context row and the
# two IOTLB rows hang from the north edge. The IOTLB rows keep their
# keep-outs apart, because macro grids that overlap leave the edge supply
# stripes of both rows without vias.
lassign [macro_size [lindex $staging 0 1]] staging_width staging_height
lassign [macro_size [lindex $context 0 1]] context_width context_height
lassign [macro_size [lindex $iotlb 0 2]] iotlb_width iotlb_height
set staging_y [snap_y_up [expr {$core_y0 + $south_band}]]
set context_y [snap_y_down [expr {$core_y1 - $context_height}]]
set row_y(0) [snap_y_down [expr {$core_y1 - $iotlb_height}]]
set row_y(1) [snap_y_down [expr {$row_y(0) - $iotlb_height - 2 * $halo}]]

# Check that each column fits the core height with its keep-outs
# Each column keeps at least 20 rows for its own logic: the west one between
# staging and context rows, the east one between band and IOTLB rows. The
# rows are snapped to the macro grid, so a column can take up to two grid
# steps more than the heights that it needs.
set min_row_height [expr {20 * $row_height}]
set band_top [expr {$core_y0 + $south_band}]
set west_rows [expr {$context_y - $halo - ($staging_y + $staging_height + $halo)}]
set east_rows [expr {$row_y(1) - $halo - $band_top}]
set west_needed [expr {$south_band + 3 * $halo + $staging_height + $min_row_height + $context_height}]
set east_needed [expr {$south_band + 4 * $halo + 2 * $iotlb_height + $min_row_height}]
puts [format "Floorplan: west column needs %.2f of %.2f um, %.2f um of rows between staging and context rows" \
  $west_needed $core_height $west_rows]
puts [format "Floorplan: east column needs %.2f of %.2f um, %.2f um of rows between band and IOTLB rows" \
  $east_needed $core_height $east_rows]
set short_columns {}
if {$west_rows < $min_row_height || $staging_y - $halo < $band_top - 1e-6} {
  lappend short_columns [format "the west column leaves %.2f um" $west_rows]
}
if {$east_rows < $min_row_height} {
  lappend short_columns [format "the east column leaves %.2f um" $east_rows]
}
if {[llength $short_columns] > 0} {
  error [format "Floorplan: %s of rows in a core %.2f um tall, less than %.2f um" \
    [join $short_columns " and "] $core_height $min_row_height]
}

# Place the IOTLB column against the east edge
# Each way's tag macro (R0) and translation macro (MY) stand back to back, so
# that both face a channel; the north row holds ways 0 and 1.
set iotlb_channel $channel([[[lindex $iotlb 0 2] getMaster] getName])
set column_x0 [snap_x [expr {$core_x1 - $mmu_strip - 4 * $iotlb_width - 4 * $iotlb_channel}]]
foreach entry $iotlb {
  lassign $entry way kind inst
  set row [expr {$way / 2}]
  set pair [expr {$way % 2}]
  set pair_x [snap_x [expr {$column_x0 + $iotlb_channel + $pair * (2 * $iotlb_width + 2 * $iotlb_channel)}]]
  if {$kind eq "tag"} {
    set x $pair_x
    set orient R0
  } else {
    set x [expr {(ceil(($pair_x + $iotlb_width) / $site_width - 1e-6) + 1) * $site_width}]
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation $orient -exact
}

# Place the staging row above the band, macro i over lane i where the row allows
set staging_x_max [expr {$column_x0 - $staging_width}]
set positions {}
for {set lane 0} {$lane < 8} {incr lane} {
  set centre [expr {$core_x0 + ($lane + 0.5) * $lane_width}]
  lappend positions [expr {$centre - 0.5 * $staging_width}]
}
set staging_channel $channel([[[lindex $staging 0 1] getMaster] getName])
set step [expr {$staging_width + $staging_channel}]
set low [expr {$core_x0 + $staging_channel}]
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {max([lindex $positions $lane], $low)}]
  lset positions $lane $x
  set low [expr {$x + $step}]
}
set high $staging_x_max
for {set lane 7} {$lane >= 0} {incr lane -1} {
  set x [expr {min([lindex $positions $lane], $high)}]
  lset positions $lane $x
  set high [expr {$x - $step}]
}
foreach entry $staging {
  lassign $entry lane inst
  set x [snap_x [lindex $positions $lane]]
  place_macro -macro_name [$inst getName] -location [list $x $staging_y] -orientation R0 -exact
  puts [format "Floorplan: staging macro %d at x %.2f um, lane centre %.2f um" $lane $x \
    [expr {$core_x0 + ($lane + 0.5) * $lane_width}]]
}

# Place the context row against the north edge, west of the staging row's middle
foreach entry $context {
  lassign $entry bank inst
  set context_channel $channel([[$inst getMaster] getName])
  set x [snap_x [expr {$core_x0 + $context_channel + $bank * ($context_width + $context_channel)}]]
  place_macro -macro_name [$inst getName] -location [list $x $context_y] -orientation R0 -exact
}

# Check macros for overlaps and the core boundary
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    error "Floorplan: macro [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 1e-6 && $ox0 < $x1 - 1e-6 && $y0 < $oy1 - 1e-6 && $oy0 < $y1 - 1e-6} {
      error "Floorplan: macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] $x0 $y0 $x1 $y1]
}

# Add keep-outs and fix the macros
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
  $inst setPlacementStatus FIRM
}

# Insert tap and end cells
tapcell \
  -tapcell_master $::tech_tapcell \
  -endcap_master $::tech_tapcell \
  -distance $::tech_tap_distance \
  -halo_width_x $halo \
  -halo_width_y $halo

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::tech_tapcell} {
    incr taps
  }
}
puts "Floorplan: [llength [$block getRows]] rows, $taps tap and end cells"

write_db $build_dir/pnr/1_floorplan.odb
puts "Floorplan: wrote $build_dir/pnr/1_floorplan.odb"
