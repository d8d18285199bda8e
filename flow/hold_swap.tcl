# Tiler finish: hold in every sign-off mode and corner, mended on the routed block by threshold swaps.
# The ECO mends hold before its route, on estimates for the nets that it rewires, and the route
# then moves hold by several ps either way. On the routed block a cell on a short path swaps from
# LVT to its RVT twin, which shares every pin and obstruction, so the wires stay as routed and the
# extraction stays valid, and the cell gets slower at every corner; a register's own clock leaf
# buffer swaps to its SLVT twin, which brings that register's clock earlier. flow/mode_check.py
# times the block as sign-off does; each endpoint that it lists under the margin gets swaps, its
# leaf buffer first and then along its worst path, until the gain, measured at each corner in this
# session, covers its need, and the check runs again, since a gain here can differ from the
# check's where the worst path changes. Sourced by flow/finish.tcl, in a session that holds SS, TT
# and FF and the extraction.

source [file join [file dirname [info script]] eco_modes.tcl]

# Each listed endpoint is brought to the margin. A swap stands only where every pin of the cell (of
# the register, for its leaf buffer) keeps the setup floor at every corner in the flow's
# constraints and its hold slack or the margin, and where the slew on the cell's output nets stays
# within the limit.
set swap_hold_margin 4.0
set swap_setup_floor 10.0
set swap_rounds 3
set swap_tries 12
# Mode check sessions at a time, two threads each
set swap_jobs 5

# Worst hold slack at an endpoint at one corner in this session, in ps
proc swap_endpoint_slack {pin corner} {
  set path_end [find_timing_paths -path_delay min -to $pin -scenes [sta::find_scene $corner]]
  if {[llength $path_end] != 1} {
    return ""
  }
  return [expr {[$path_end slack] * 1e12}]
}

# The cells of the worst hold path to an endpoint at one corner, from the endpoint back to the
# launching register, as {full_name cell} pairs: the capturing cell, clock pins and the clock tree
# behind them are left out. Cells are handled as the timer's objects, since their names hold
# escaped brackets.
proc swap_path_cells {pin corner} {
  set path_end [find_timing_paths -path_delay min -to $pin -scenes [sta::find_scene $corner]]
  if {[llength $path_end] != 1} {
    return {}
  }
  set cells [dict create]
  set first 1
  foreach path_pin [[$path_end path] pins] {
    set endpoint $first
    set first 0
    # A port has no cell
    if {[sta::sta_to_db_pin $path_pin] eq "NULL"} continue
    set cell [get_cells -of_objects $path_pin]
    if {!$endpoint && ![dict exists $cells [get_full_name $cell]]} {
      dict set cells [get_full_name $cell] $cell
    }
    # ASAP7's registers, latches and clock gates take their clock on CLK, the macros on clk
    if {[regexp {/(CLK|clk)$} [get_full_name $path_pin]]} break
  }
  return $cells
}

# Worst setup (max) or hold (min) slack over a cell's pins in the flow's constraints, in ps, or ""
# when none is timed
proc swap_pin_slack {cell side} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || $slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew over the pins of the nets that a cell drives, in ps, against the kit's 320 ps limit. A
# swap changes no wire, and the kit gives the LVT and RVT twins the same capacitance limits, so the
# check here is on the slew of the weaker twin; capacitance is left to sign-off.
set swap_slew_limit 320.0
proc swap_output_slew {cell} {
  set worst 0.0
  foreach out [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# The LVT buffer that drives the endpoint register's clock pin and nothing else, as {full_name cell},
# or {}. The ECO gives a register far from its clock driver a leaf buffer of its own, and such a
# buffer at the end of a long wire delays the register's clock, and so its hold, more after the
# route than the ECO's estimate held. Its SLVT twin, the same cell but faster, brings the clock
# earlier, for this register alone.
proc swap_capture_buffer {pin} {
  if {[sta::sta_to_db_pin $pin] eq "NULL"} {
    return {}
  }
  set register [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -quiet -of_objects $register] {
    if {![regexp {/CLK$} [get_full_name $clock_pin]]} continue
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq ""} {
      return {}
    }
    set drivers {}
    set loads 0
    foreach net_pin [get_pins -quiet -of_objects $net] {
      if {[get_property $net_pin direction] eq "output"} {
        lappend drivers $net_pin
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || $loads != 1} {
      return {}
    }
    set buffer [get_cells -of_objects [lindex $drivers 0]]
    if {[regexp {^BUF.*_ASAP7_75t_L$} [get_property $buffer ref_name]]} {
      return [list [get_full_name $buffer] $buffer]
    }
  }
  return {}
}

# Swap cells on one endpoint's worst paths until its need at each corner ({corner ps ...}) is met.
# Returns the swaps made.
proc swap_endpoint {name needs report} {
  global swap_setup_floor swap_hold_margin swap_tries swap_slew_limit
  if {[string first / $name] < 0} {
    set pin [get_ports $name]
  } else {
    set pin [mode_pin $name]
  }
  set start [dict create]
  foreach corner [dict keys $needs] {
    set slack [swap_endpoint_slack $pin $corner]
    if {$slack eq ""} {
      puts $report "$name: no hold path at $corner in this session's constraints, left"
      return {}
    }
    dict set start $corner $slack
  }
  set capture [swap_capture_buffer $pin]
  set tried {}
  set swaps {}
  for {set try 0} {$try < $swap_tries} {incr try} {
    # The corner that falls furthest short
    set short_corner ""
    set shortfall 0.0
    dict for {corner need} $needs {
      set gain [expr {[swap_endpoint_slack $pin $corner] - [dict get $start $corner]}]
      if {$need - $gain > $shortfall} {
        set shortfall [expr {$need - $gain}]
        set short_corner $corner
      }
    }
    if {$short_corner eq ""} break
    # The capturing register's own clock leaf buffer first, then the path's cells
    set candidate ""
    if {[llength $capture] && [lsearch -exact $tried [lindex $capture 0]] < 0} {
      lassign $capture cell_name candidate
      lappend tried $cell_name
      regexp {^(.*)_ASAP7_75t_L$} [get_property $candidate ref_name] -> base
      set twin ${base}_ASAP7_75t_SL
      set guarded [get_cells -of_objects $pin]
    } else {
      dict for {cell_name cell} [swap_path_cells $pin $short_corner] {
        if {[lsearch -exact $tried $cell_name] >= 0} continue
        lappend tried $cell_name
        if {[regexp {^(.*)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} {
          set candidate $cell
          set twin ${base}_ASAP7_75t_R
          set guarded $cell
          break
        }
      }
    }
    if {$candidate eq ""} {
      puts $report [format "%s: %.1f ps short at %s, no LVT cell left on its worst path" $name $shortfall $short_corner]
      return $swaps
    }
    set before_slack [swap_endpoint_slack $pin $short_corner]
    set before_slew [swap_output_slew $candidate]
    set before_hold [swap_pin_slack $guarded min]
    set old [get_property $candidate ref_name]
    if {![replace_cell $candidate $twin]} {
      puts $report "$name: $cell_name $old has no twin $twin"
      continue
    }
    set setup [swap_pin_slack $guarded max]
    set hold [swap_pin_slack $guarded min]
    set gain [expr {[swap_endpoint_slack $pin $short_corner] - $before_slack}]
    set reason ""
    if {$setup ne "" && $setup < $swap_setup_floor} {
      set reason [format "setup %.1f ps" $setup]
    } elseif {$hold ne "" && $before_hold ne "" && $hold < min($before_hold, $swap_hold_margin)} {
      # A register's own hold time changes with its threshold, and an earlier clock moves hold
      # from it
      set reason [format "hold at its pins %.1f ps from %.1f" $hold $before_hold]
    } elseif {[set slew [swap_output_slew $candidate]] > max($before_slew, $swap_slew_limit)} {
      set reason [format "slew %.1f ps" $slew]
    } elseif {$gain < 0.2} {
      set reason [format "gain %.1f ps at %s" $gain $short_corner]
    }
    if {$reason ne ""} {
      replace_cell $candidate $old
      puts $report "$name: $cell_name $old kept, $reason"
      continue
    }
    lappend swaps $cell_name
    puts $report [format "%s: %s %s to %s, %.1f ps at %s, setup %s ps" $name $cell_name $old $twin $gain \
      $short_corner [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}]]
  }
  set gains [lmap corner [dict keys $needs] {
    format "%s %.1f/%.1f" $corner [expr {[swap_endpoint_slack $pin $corner] - [dict get $start $corner]}] [dict get $needs $corner]
  }]
  puts $report "$name: gain/need [join $gains {, }] ps after [llength $swaps] swaps"
  return $swaps
}

# Time the block in every mode and corner, swap for the endpoints under the margin, and again.
# Returns the number of swaps.
proc repair_hold_by_swaps {spef} {
  global out_dir report_dir flow_dir swap_hold_margin swap_rounds swap_jobs
  set report [open $report_dir/finish_hold_swaps.txt w]
  set total 0
  for {set round 1} {$round <= $swap_rounds + 1} {incr round} {
    set db_file $out_dir/finish_modes.odb
    write_db $db_file
    exec python3 $flow_dir/mode_check.py --db $db_file --spef $spef --tag finish_swap$round \
      --jobs $swap_jobs --threads 2 --hold-margin $swap_hold_margin --slew-limit 60 >@ stdout 2>@ stderr
    lassign [read_mode_summary $report_dir/finish_swap${round}_modes.txt] holds slews
    puts $report "round $round: [dict size $holds] hold endpoints under $swap_hold_margin ps"
    if {![dict size $holds] || $round > $swap_rounds} break
    set swaps 0
    dict for {name by_corner} $holds {
      set needs [dict create]
      dict for {corner slack} $by_corner {
        dict set needs $corner [expr {$swap_hold_margin - $slack}]
      }
      # An endpoint that cannot be handled is reported and left to the final check
      if {[catch {swap_endpoint $name $needs $report} made]} {
        puts $report "$name: WARNING left, $made"
        puts "finish: WARNING hold swaps at $name stopped: $made"
        continue
      }
      incr swaps [llength $made]
    }
    puts $report "round $round: $swaps swaps"
    flush $report
    incr total $swaps
    if {$swaps == 0} break
  }
  if {[dict size $holds]} {
    puts $report "WARNING [dict size $holds] hold endpoints left under $swap_hold_margin ps"
  }
  close $report
  file delete -force $out_dir/finish_modes.odb
  puts "finish: $total threshold swaps for hold, [dict size $holds] endpoints left under $swap_hold_margin ps"
  return $total
}
