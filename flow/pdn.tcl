# Power grid

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
source $build_dir/tech/setup.tcl
read_db $build_dir/pnr/1_floorplan.odb

set block [ord::get_db_block]

# Connect supply pins of every cell and macro
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The grid is sized for 5 uA per um2 of core, about what the placed logic
# draws at 800 MHz by default activity. M5 straps 5.4 um apart keep the
# rails' share near 0.3 mV, because the rails' run to the straps set most of
# the drop in the busy channels between staging macros. M6 and M7 at 0.288 um
# and 10.8 um add about 1 mV each and take under 7% of their tracks. M8 and
# M9 carry nothing else, so both run at 10.8 um, and every M9 strap is a
# supply pin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.576 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.608 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.608 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Join the layers
# Via arrays from M6 to M9 take the setup's cut pitches, because the
# default arrays break the spacing of the V6 and V8 cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $::tech_via_cut_pitch V6]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [dict get $::tech_via_cut_pitch V7]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $::tech_via_cut_pitch V8]

# Take each macro grid's macros by instance name
# In bathinda_dma_large the IOTLB macros share the staging macros' master,
# so a grid chosen by master would give them the staging row's sparse
# straps.
set staging_macros {g_lane\\?\[\d+\\?\][./]u_ram[./]u_macro$}
set iotlb_macros {g_way\\?\[\d+\\?\][./]u_(tag|ppn)_ram[./]u_macro$}
set context_macros {g_bank\\?\[\d+\\?\][./]u_ram[./]u_macro$}

# Staging macro grid
# A staging macro draws 4 mA in 280 um2, so its current goes straight up:
# M5 straps every 2.16 um cross all of its M4 supply stripes, M6 every 5.4 um
# and M7 every 4.32 um stand over the macro, and the core's M8 mesh takes it
# from there. The staging row lies under the busiest wires of the block, so
# its straps stay this sparse.
define_pdn_grid -name staging -macro -voltage_domains CORE \
  -instances [list $staging_macros] -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.6 -extend_to_boundary
add_pdn_stripe -grid staging -layer M6 -width 0.288 -spacing 0.608 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid staging -layer M7 -width 0.288 -spacing 0.608 -pitch 4.32 -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch [dict get $::tech_via_cut_pitch V6]
add_pdn_connect -grid staging -layers {M7 M8} -cut_pitch [dict get $::tech_via_cut_pitch V7]

# Context and IOTLB macro grid
# These macros are 6 and 8 um wide, so the staging pitches leave one M7
# strap over each, and its few V6 and V7 cuts carried all of the macro's
# current. Wider M5 straps and M6 and M7 every 2.7 um give each macro at
# least two columns of cuts to M8.
define_pdn_grid -name small_macros -macro -voltage_domains CORE \
  -instances [list $iotlb_macros $context_macros] -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_macros -layer M5 -width 0.216 -spacing 0.6 -pitch 2.16 -offset 0.6 -extend_to_boundary
add_pdn_stripe -grid small_macros -layer M6 -width 0.288 -spacing 0.608 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid small_macros -layer M7 -width 0.288 -spacing 0.608 -pitch 2.7 -offset 1.0
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch [dict get $::tech_via_cut_pitch V6]
add_pdn_connect -grid small_macros -layers {M7 M8} -cut_pitch [dict get $::tech_via_cut_pitch V7]

puts "Power grid: building"
pdngen

# Count the M6 and M7 straps over each macro
# A macro's current climbs to M8 where its M6 and M7 straps cross, so the
# crossings tell a dense grid from a sparse one.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
        lappend straps [list [[$box getTechLayer] getName] $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $macros] {
  lassign $entry name inst
  set box [$inst getBBox]
  set over [dict create M6 {} M7 {}]
  foreach strap $straps {
    lassign $strap layer net x0 y0 x1 y1
    set x0 [expr {max($x0, [$box xMin])}]
    set y0 [expr {max($y0, [$box yMin])}]
    set x1 [expr {min($x1, [$box xMax])}]
    set y1 [expr {min($y1, [$box yMax])}]
    if {$x0 < $x1 && $y0 < $y1} {
      dict lappend over $layer [list $net $x0 $y0 $x1 $y1]
    }
  }
  set crossings 0
  set joined 0
  foreach horizontal [dict get $over M6] {
    lassign $horizontal net hx0 hy0 hx1 hy1
    foreach vertical [dict get $over M7] {
      lassign $vertical other vx0 vy0 vx1 vy1
      if {$hx0 < $vx1 && $vx0 < $hx1 && $hy0 < $vy1 && $vy0 < $hy1} {
        incr crossings
        if {$net eq $other} {
          incr joined
        }
      }
    }
  }
  puts [format "Power grid: %-44s %-18s %2d M6 and %2d M7 straps, %3d crossings, %3d on one net" $name \
    [[$inst getMaster] getName] [llength [dict get $over M6]] [llength [dict get $over M7]] $crossings $joined]
}

# Check that every supply pin is on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$unconnected < 10} {
        puts "Power grid: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr unconnected
    }
  }
}
puts "Power grid: $unconnected supply pins off their net"

# Check that the grid reaches every cell and macro
set floating 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "Power grid: $net: $message"
    incr floating
  }
}
if {$unconnected > 0 || $floating > 0} {
  error "Power grid: supply pins are left unconnected"
}

write_db $build_dir/pnr/2_pdn.odb
puts "Power grid: wrote $build_dir/pnr/2_pdn.odb"
