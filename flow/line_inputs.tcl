# Line input delay cells

# Size one delay cell on each input of the read return
# The minimum input delay of the line port is 0 in both grades, so a line
# input must be slow enough at the fast corner for hold, and fast enough at
# the slow corner for the 266 ps that the 900 MHz grade leaves it. Each input
# of the read return reaches one register, and gets at most one delay cell,
# behind its port buffer, instead of a chain of
# hold cells: the smallest that gives the fast corner's hold the margin, and
# the next size up while the margin is still missed. The cell is named after
# its port, so that a later stage finds it and resizes it. The margin is the
# line inputs' own 15 ps and the ECO stage's 3 ps, because the step from
# these estimates to extraction at a weak delay cell reached 14.2 ps.
# line_req_ready and line_wr_ready are left to hold repair: each reaches many
# registers, and a delay cell behind the port buffer, sized for the nearest
# of them, took 150 ps of setup from the farthest.
proc size_line_input_delays {stage hold_margin_ps} {
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set block [ord::get_db_block]
  set inserted 0
  set resized 0
  set short {}
  set count [dict create]
  foreach port [get_ports {line_rd_valid line_rd_tag* line_rd_data*}] {
    set port_name [get_full_name $port]
    set cell_name "line_input_delay_[regsub -all {[][]} $port_name _]"
    set slack [line_input_hold_slack $port]
    set delay_cell [$block findInst $cell_name]
    while {$slack < $hold_margin_ps} {
      if {$delay_cell eq "NULL"} {
        set port_loads [[[$block findBTerm $port_name] getNet] getITerms]
        set port_buffer [[lindex $port_loads 0] getInst]
        if {[llength $port_loads] != 1 || ![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
          set loads [lmap iterm $port_loads {format "%s (%s)" [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]}]
          error "$stage: $port_name has no port buffer to pad behind; its net reaches [join $loads {, }]"
        }
        set net [[$port_buffer findITerm Y] getNet]
        set inserted_cell [insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $sizes 0] \
          -buffer_name $cell_name -net_name "${cell_name}_net"]
        set delay_cell [$block findInst [get_full_name $inserted_cell]]
        if {$delay_cell eq "NULL"} {
          error "$stage: the delay cell for $port_name is not in the database"
        }
        $delay_cell rename $cell_name
        incr inserted
      } else {
        set size [lsearch $sizes [[$delay_cell getMaster] getName]]
        if {$size >= 0 && $size < [llength $sizes] - 1} {
          replace_cell [get_cells $cell_name] [lindex $sizes [expr {$size + 1}]]
          incr resized
        } else {
          # Count the port buffer into the window once the delay cell is at
          # its largest: it becomes a delay cell too, one size at a time
          set port_buffer [[lindex [[[$block findBTerm $port_name] getNet] getITerms] 0] getInst]
          set size [lsearch $sizes [[$port_buffer getMaster] getName]]
          if {$size == [llength $sizes] - 1} {
            break
          }
          replace_cell [get_cells [$port_buffer getName]] [lindex $sizes [expr {$size + 1}]]
          incr resized
        }
      }
      set slack [line_input_hold_slack $port]
    }
    if {$slack < $hold_margin_ps} {
      lappend short [format "%s %.1f" $port_name $slack]
    }
    if {$delay_cell ne "NULL"} {
      dict incr count [[$delay_cell getMaster] getName]

      # Keep hold repair off the padded input
      # Without this, later rounds of hold repair put a second hold cell
      # between the port buffer and the delay cell on 204 of the inputs.
      foreach pin {A Y} {
        [[$delay_cell findITerm $pin] getNet] setDoNotTouch 1
      }
    }
  }
  puts "$stage: line input delay cells, $inserted inserted and $resized resized, by size: $count"
  set setup_scene [expr {"slow" in $::tech_corners ? "slow" : [lindex $::tech_corners 0]}]
  set worst 1e9
  foreach end [find_timing_paths -from [get_ports {line_rd_valid line_rd_tag* line_rd_data* line_req_ready line_wr_ready}] \
    -path_delay max -scenes $setup_scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  puts [format "%s: line inputs' worst setup slack %.1f ps at the %s corner" $stage $worst $setup_scene]
  foreach entry $short {
    puts "$stage: line input $entry ps of hold with the largest delay cell"
  }
}

# Return the worst hold slack from one port at the fast corner, in ps
proc line_input_hold_slack {port} {
  set scene [expr {"fast" in $::tech_corners ? "fast" : [lindex $::tech_corners 0]}]
  set worst 1e9
  foreach end [find_timing_paths -from $port -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
