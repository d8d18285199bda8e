# Tiler finish: hold in every sign-off mode and corner, mended on the routed block by threshold swaps.
# The ECO mends hold before its route, on estimates for the nets that it rewires, and the route
# then moves hold by several ps either way. On the routed block a cell on a short path swaps from
# LVT to its RVT twin, which shares every pin and obstruction, so the wires stay as routed and the
# extraction stays valid, and the cell gets slower at every corner. flow/mode_check.py times the
# block as sign-off does; each endpoint that it lists under the margin gets swaps along its worst
# path until the gain, measured at each corner in this session, covers its need, and the check runs
# again. Sourced by flow/finish.tcl, in a session that holds SS, TT and FF and the extraction.

source [file join [file dirname [info script]] eco_modes.tcl]

# Each listed endpoint is brought to the margin. A swap stands only where every pin of the cell
# keeps the setup floor at every corner in the flow's constraints, and where the slew on its output
# nets stays within the limit.
set swap_hold_margin 4.0
set swap_setup_floor 10.0
set swap_rounds 3
set swap_tries 12

# Worst hold slack at an endpoint at one corner in this session, in ps
proc swap_endpoint_slack {pin corner} {
  set path_end [find_timing_paths -path_delay min -to $pin -scenes [sta::find_scene $corner]]
  if {[llength $path_end] != 1} {
    return ""
  }
  return [expr {[$path_end slack] * 1e12}]
}

# The cells of the worst hold path to an endpoint at one corner, from the endpoint back to the
# launching register: the capturing cell, clock pins and the clock tree behind them are left out
proc swap_path_cells {pin corner} {
  set path_end [find_timing_paths -path_delay min -to $pin -scenes [sta::find_scene $corner]]
  if {[llength $path_end] != 1} {
    return {}
  }
  set cells {}
  set first 1
  foreach path_pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $path_pin]
    set endpoint $first
    set first 0
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {!$endpoint && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
    # ASAP7's registers, latches and clock gates take their clock on CLK, the macros on clk
    if {[[$iterm getMTerm] getName] in {CLK clk}} break
  }
  return $cells
}

# Worst setup (max) or hold (min) slack over a cell's signal pins in the flow's constraints, in ps,
# or "" when none is timed
proc swap_pin_slack {inst side} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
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
proc swap_output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]]] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Swap cells on one endpoint's worst paths until its need at each corner ({corner ps ...}) is met.
# Returns the swaps made.
proc swap_endpoint {name needs report} {
  global swap_setup_floor swap_hold_margin swap_tries swap_slew_limit timing_corners
  if {[string first / $name] < 0} {
    set pin [get_ports $name]
  } else {
    set pin [mode_pin $name]
  }
  set start [dict create]
  foreach corner $timing_corners {
    dict set start $corner [swap_endpoint_slack $pin $corner]
  }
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
    set candidate ""
    foreach inst [swap_path_cells $pin $short_corner] {
      if {[lsearch -exact $tried $inst] >= 0} continue
      lappend tried $inst
      if {[regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
        set candidate $inst
        break
      }
    }
    if {$candidate eq ""} {
      puts $report [format "%s: %.1f ps short at %s, no LVT cell left on its worst path" $name $shortfall $short_corner]
      return $swaps
    }
    set cell [get_cells [$candidate getName]]
    set before_slack [swap_endpoint_slack $pin $short_corner]
    set before_slew [swap_output_slew $candidate]
    set before_hold [swap_pin_slack $candidate min]
    set old [[$candidate getMaster] getName]
    if {![replace_cell $cell ${base}_ASAP7_75t_R]} {
      puts $report "$name: [$candidate getName] $old has no RVT twin"
      continue
    }
    set setup [swap_pin_slack $candidate max]
    set hold [swap_pin_slack $candidate min]
    set gain [expr {[swap_endpoint_slack $pin $short_corner] - $before_slack}]
    set reason ""
    if {$setup ne "" && $setup < $swap_setup_floor} {
      set reason [format "setup %.1f ps" $setup]
    } elseif {$hold ne "" && $before_hold ne "" && $hold < min($before_hold, $swap_hold_margin)} {
      # A register's own hold time changes with its threshold
      set reason [format "hold at its pins %.1f ps from %.1f" $hold $before_hold]
    } elseif {[set slew [swap_output_slew $candidate]] > max($before_slew, $swap_slew_limit)} {
      set reason [format "slew %.1f ps" $slew]
    } elseif {$gain < 0.2} {
      set reason [format "gain %.1f ps at %s" $gain $short_corner]
    }
    if {$reason ne ""} {
      replace_cell $cell $old
      puts $report "$name: [$candidate getName] $old kept, $reason"
      continue
    }
    lappend swaps [$candidate getName]
    puts $report [format "%s: %s %s to RVT, %.1f ps at %s, setup %s ps" $name [$candidate getName] $old $gain \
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
  global out_dir report_dir flow_dir swap_hold_margin swap_rounds
  set report [open $report_dir/finish_hold_swaps.txt w]
  set total 0
  for {set round 1} {$round <= $swap_rounds + 1} {incr round} {
    set db_file $out_dir/finish_modes.odb
    write_db $db_file
    exec python3 $flow_dir/mode_check.py --db $db_file --spef $spef --tag finish_swap$round \
      --jobs 5 --threads 2 --hold-margin $swap_hold_margin --slew-limit 60 >@ stdout 2>@ stderr
    lassign [read_mode_summary $report_dir/finish_swap${round}_modes.txt] holds slews
    puts $report "round $round: [dict size $holds] hold endpoints under $swap_hold_margin ps"
    if {![dict size $holds] || $round > $swap_rounds} break
    set swaps 0
    dict for {name by_corner} $holds {
      set needs [dict create]
      dict for {corner slack} $by_corner {
        dict set needs $corner [expr {$swap_hold_margin - $slack}]
      }
      incr swaps [llength [swap_endpoint $name $needs $report]]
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
