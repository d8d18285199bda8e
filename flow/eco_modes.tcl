# Tiler ECO: hold and register clock pin slew as sign-off times them. The flow's own session holds
# flow.sdc at SS and FF, whose port budgets count from a reference register picked in func, while
# sign-off times each mode at each corner in a session of its own and picks the reference register
# there: in shift its reference clock arrives earlier, and hold at SS can miss where FF passes.
# flow/mode_check.py times the repaired database in func, shift and bist at SS, TT and FF, a session
# each (extracted wires, placement estimates for the nets that the ECO rewired), and the ECO mends
# what it lists, then times it again. Sourced by flow/eco.tcl, whose pins_before, net_pins, spef,
# block and give_leaf_buffer it uses.

set flow_dir [file dirname [file normalize [info script]]]

# An endpoint whose hold slack in some mode and corner falls under the trigger is delayed to meet
# hold with the margin at every corner. The flow's own hold repair leaves thousands of endpoints
# between the trigger and the margin, which the route after the ECO moves by a few ps either way.
# Clock pins stay under this slew at TT, below sign-off's 60 ps, for the same reason.
set mode_hold_trigger 3
set mode_hold_margin 10
set mode_slew_limit 55
set mode_rounds 4
set mode_jobs 5

# Delay cells, with their Liberty delay at each corner for a 5 ps input slew and the table's
# smallest load (0.72 fF), in ps. A chain takes the smallest total that covers the need at every corner.
set hold_cell_names {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_cell_delays {SS {17.5 27.3 38.2 50.3} TT {12.8 19.7 27.6 36.3} FF {9.8 15.3 21.5 28.6}}
set hold_chains {}
foreach first {0 1 2 3} {
  lappend hold_chains [list $first]
}
foreach first {0 1 2 3} {
  lappend hold_chains [list 3 $first]
}
foreach first {0 1 2 3} {
  lappend hold_chains [list 3 3 $first]
}

# Clock buffer upsizing for slew, about one and a half to two times the drive
set clock_buffer_up {BUFx2 BUFx4 BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx8 BUFx8 BUFx12f
  BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}

# A pin from the timer's name, checked to be that one pin
proc mode_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    error "eco: mode check names pin '$name', which matches [llength $pin] pins"
  }
  return $pin
}

# Time the database as it stands in every mode and corner. The extracted SPEF loses the nets whose
# pins changed, so that the sessions estimate them from placement.
proc run_mode_check {tag} {
  global out_dir report_dir spef block pins_before mode_jobs mode_hold_trigger mode_slew_limit flow_dir
  set db_file $out_dir/10_eco_modes.odb
  write_db $db_file
  set stale_file $report_dir/${tag}_stale_nets.txt
  set handle [open $stale_file w]
  set stale 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      puts $handle $name
      incr stale
    }
  }
  close $handle
  set mode_spef $out_dir/10_eco_modes.spef
  exec python3 $flow_dir/spef_filter.py --spef $spef --drop $stale_file --out $mode_spef >@ stdout 2>@ stderr
  puts "eco: $stale nets rewired, estimated from placement in the mode check $tag"
  exec python3 $flow_dir/mode_check.py --db $db_file --spef $mode_spef --tag $tag \
    --jobs $mode_jobs --threads 2 --hold-margin $mode_hold_trigger --slew-limit $mode_slew_limit >@ stdout 2>@ stderr
  return $report_dir/${tag}_modes.txt
}

# The hold endpoints {pin {corner slack ...}} and clock pins {pin {slew net driver master}} of a summary
proc read_mode_summary {path} {
  set holds [dict create]
  set slews [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^hold (\S+) \S+ \S+ \S+ (.*)$} $line -> pin corners]} {
      set by_corner [dict create]
      foreach item $corners {
        if {![regexp {^(SS|TT|FF)=(\S+)$} $item -> corner slack]} {
          error "eco: unparsed corner '$item' in $path"
        }
        dict set by_corner $corner $slack
      }
      dict set holds $pin $by_corner
    } elseif {[regexp {^clock_slew (\S+) (\S+) (\S+) (\S+) (\S+) \S+$} $line -> pin slew net driver master]} {
      dict set slews $pin [list $slew $net $driver $master]
    }
  }
  close $handle
  return [list $holds $slews]
}

# Put a delay cell in front of a load pin, at the pin, on a net of its own. A macro's pins lie far
# from its origin, and a cell put there drives a long wire into the pin.
set hold_delay_cells 0
proc insert_delay_cell {iterm master_name} {
  global block hold_delay_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set net [$iterm getNet]
  set load [$iterm getInst]
  while {[$block findInst mode_hold_[incr hold_delay_cells]] ne "NULL"} {}
  set cell [odb::dbInst_create $block $master mode_hold_$hold_delay_cells]
  set box [$iterm getBBox]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block mode_hold_${hold_delay_cells}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  return [$cell getName]
}

# Delay each listed endpoint by the shortest chain of delay cells that covers its need at every corner
proc mend_mode_holds {holds} {
  global mode_hold_margin hold_cell_names hold_cell_delays hold_chains vt
  set added 0
  dict for {name by_corner} $holds {
    if {[string first / $name] < 0} {
      puts "eco: WARNING mode hold at port $name ([join [lmap {corner slack} $by_corner {string cat $corner " " $slack}] {, }] ps) left, no pin to delay"
      continue
    }
    set load [mode_pin $name]
    set chosen [lindex $hold_chains end]
    foreach chain $hold_chains {
      set covers 1
      dict for {corner slack} $by_corner {
        set delay 0.0
        foreach index $chain {
          set delay [expr {$delay + [lindex [dict get $hold_cell_delays $corner] $index]}]
        }
        if {$delay < $mode_hold_margin - $slack} {
          set covers 0
        }
      }
      if {$covers} {
        set chosen $chain
        break
      }
    }
    set cells [lmap index $chosen {lindex $hold_cell_names $index}]
    foreach cell $cells {
      insert_delay_cell [sta::sta_to_db_pin $load] ${cell}_ASAP7_75t_$vt
      incr added
    }
    set setup_slack [get_property $load slack_max]
    set cell_delay [tcl::mathop::+ {*}[lmap index $chosen {lindex [dict get $hold_cell_delays SS] $index}]]
    if {[string is double -strict $setup_slack] && $setup_slack - $cell_delay < 0} {
      puts [format "eco: WARNING %s has %.1f ps of setup slack at SS in the flow's constraints, before %.1f ps of delay cells" \
        $name $setup_slack $cell_delay]
    }
    puts "eco: mode hold at $name ([join [lmap {corner slack} $by_corner {string cat $corner " " $slack}] {, }] ps) given $cells"
  }
  return $added
}

# Upsize the buffer that drives each listed clock pin, or give the pin a leaf buffer of its own
# where its driver is no buffer or the largest
proc mend_clock_slews {slews} {
  global clock_buffer_up block
  set upsized [dict create]
  set leaves 0
  dict for {name item} $slews {
    lassign $item slew net driver master
    if {[dict exists $upsized $driver]} continue
    # A pin that the leaf rule moved to a buffer of its own is mended already
    if {[get_full_name [get_nets -of_objects [mode_pin $name]]] ne $net} {
      puts "eco: clock pin $name at $slew ps on $net now on [get_full_name [get_nets -of_objects [mode_pin $name]]]"
      continue
    }
    if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} $master -> base flavour] && [dict exists $clock_buffer_up $base]} {
      set larger [dict get $clock_buffer_up $base]_ASAP7_75t_$flavour
      if {![replace_cell [get_cells $driver] $larger]} {
        error "eco: $driver could not take $larger"
      }
      dict set upsized $driver $larger
      puts "eco: clock pin $name at $slew ps on $net, its driver $driver $master upsized to $larger"
    } else {
      set buffer [give_leaf_buffer [sta::sta_to_db_pin [mode_pin $name]]]
      incr leaves
      puts "eco: clock pin $name at $slew ps on $net, driven by $driver $master, given leaf buffer $buffer"
    }
  }
  return [expr {[dict size $upsized] + $leaves}]
}

# Time, mend and time again until every mode and corner meets hold with the margin and every clock
# pin the slew limit. Clock pins are mended first, since their new latencies move hold.
proc repair_modes {} {
  global mode_rounds
  for {set round 1} {$round <= $mode_rounds} {incr round} {
    lassign [read_mode_summary [run_mode_check eco_round$round]] holds slews
    if {![dict size $holds] && ![dict size $slews]} {
      puts "eco: mode check round $round clean"
      return $round
    }
    if {[dict size $slews]} {
      puts "eco: round $round mends [dict size $slews] clock pins over the slew limit: [mend_clock_slews $slews] changes"
      continue
    }
    puts "eco: round $round mends [dict size $holds] hold endpoints: [mend_mode_holds $holds] delay cells"
  }
  lassign [read_mode_summary [run_mode_check eco_round$round]] holds slews
  if {[dict size $holds] || [dict size $slews]} {
    puts "eco: WARNING after $mode_rounds rounds [dict size $holds] hold endpoints and [dict size $slews] clock pins are left"
  } else {
    puts "eco: mode check round $round clean"
  }
  return $round
}
