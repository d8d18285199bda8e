# Tiler floorplan and scan targets
source [file join [file dirname [info script]] config.tcl]

set db_file $::env(TILER_CHECK_DB)
puts "check: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check: FAIL $message"
}
proc pass {message} {
  puts "check: ok   $message"
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline and utilisation. The outline is the fixed one of config.tcl, and the band is its
# utilization_band, 52% to 62%. The design is estimated at 58.2% of the fixed core from
# synthesis. The top leaves the placed block about 1,500 um2 to grow, and the bottom catches a
# design that lost more than 4% of its area, for which the fixed outline would be too large.
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
if {abs($core_width - $fixed_core_width) > 0.001 || abs($core_height - $fixed_core_height) > 0.001} {
  fail [format "core is %.3f x %.3f um, not the fixed %.3f x %.3f um outline" $core_width $core_height \
    $fixed_core_width $fixed_core_height]
} else {
  pass [format "core %.3f x %.3f um, the fixed outline" $core_width $core_height]
}
set ratio [expr {$core_height / $core_width}]
set wanted_ratio [expr {$aspect_height / $aspect_width}]
if {abs($ratio - $wanted_ratio) > 0.02 * $wanted_ratio} {
  fail [format "core is %.1f x %.1f um, not %g:%g portrait" $core_width $core_height $aspect_height $aspect_width]
} else {
  pass [format "core %.1f x %.1f um, height over width %.3f" $core_width $core_height $ratio]
}
set used 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
  if {![$master isFiller]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilisation %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass [format "utilisation %.1f%% (band %.0f%% to %.0f%%, floorplan target %.0f%%)" [expr {100 * $utilization}] \
    [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $target_utilization}]]
}

# Macro count, legality and keep-outs
if {[llength $macros] != 18} {
  fail "[llength $macros] macros, expected 18"
}
set halo [expr {round($macro_halo * $dbu)}]
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
    incr macro_faults
  }
  if {([$box yMin] - [$die yMin]) % 48 != 0} {
    fail "$name is off the M4 track grid"
    incr macro_faults
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] - $halo < [$near xMax] && [$near xMin] < [$box xMax] + $halo &&
        [$box yMin] - $halo < [$near yMax] && [$near yMin] < [$box yMax] + $halo} {
      fail "$name is within the halo of [$other getName]"
      incr macro_faults
    }
  }
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      if {$intruders < 10} {
        fail "[$inst getName] sits within $macro_halo um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0 && $macro_faults == 0} {
  pass "[llength $macros] macros fixed inside the core, on the M4 grid, with $macro_halo um keep-outs clear of cells"
} elseif {$intruders} {
  fail "$intruders cells inside macro keep-outs"
}

# Pins face the logic: R0 has its pins on the west edge, MY on the east edge
set pin_side {R0 west MY east}
set orientation_faults 0
foreach inst $macros {
  set orient [$inst getOrient]
  set name [$inst getName]
  if {![dict exists $pin_side $orient]} {
    fail "$name is $orient, expected R0 or MY"
    incr orientation_faults
    continue
  }
  set box [$inst getBBox]
  set side [dict get $pin_side $orient]
  set clear [expr {round(($macro_halo + 4.0) * $dbu)}]
  if {$side eq "west"} {
    set x0 [expr {[$box xMin] - $clear}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $clear}]
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    fail "$name ($orient) faces the core edge"
    incr orientation_faults
    continue
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {$x0 < [$near xMax] && [$near xMin] < $x1 && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "$name ($orient) faces [$other getName] with less than 4 um of rows between"
      incr orientation_faults
    }
  }
}
set tails {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend tails [list [[$inst getBBox] xMin] $inst]
  }
}
lassign [lmap item [lsort -integer -index 0 $tails] {lindex $item 1}] tail_west tail_east
if {[llength $tails] != 2 || [$tail_east getOrient] ne "R0" || [$tail_west getOrient] ne "MY"} {
  fail "tail pair must be MY (west) and R0 (east)"
  incr orientation_faults
} elseif {[[$tail_east getBBox] xMax] != [$core xMax] || [[$tail_east getBBox] yMin] != [$core yMin] || [[$tail_west getBBox] yMin] != [$core yMin]} {
  fail "tail pair must sit flush with the south-east corner"
  incr orientation_faults
}
if {$orientation_faults == 0} {
  pass "every macro faces at least 4 um of rows, tail pair MY and R0 at the south-east corner"
}

# Pins by edge and layer
set pin_rules {
  {^(vtx_|prim_|clip_)} west {M4 M6}
  {^axi_} east {M4 M6}
  {^(clk|rst_n|test_clk|test_rst_n|scan_en|test_mode|scan_in|scan_out|bist_)} south {M5 M7}
}
set axi_floor [expr {[$core yMax] - round(55.0 * $dbu)}]
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  incr pin_count
  set rule ""
  foreach {pattern side layers} $pin_rules {
    if {[regexp $pattern $name]} {
      set rule [list $side $layers]
      break
    }
  }
  if {$rule eq ""} {
    fail "pin $name has no side in the plan"
    incr pin_faults
    continue
  }
  lassign $rule side layers
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}]]
      if {![dict get $at $side] || $layer ni $layers} {
        fail "pin $name is on $layer at ([um [$box xMin]], [um [$box yMin]]), expected the $side edge on $layers"
        incr pin_faults
      } elseif {$side eq "east" && [$box yMin] < $axi_floor} {
        fail "pin $name lies below the northern 55 um of the east edge"
        incr pin_faults
      }
    }
  }
}
if {$pin_faults == 0} {
  pass "$pin_count signal pins on their edges and layers"
}

# Routing layers: signals on M1 to M7, M8 and M9 for supplies only
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
if {$top_signal ne "M7" || $top_clock ne "M7"} {
  fail "flow routes signals to $top_signal and clocks to $top_clock, expected M7"
} else {
  pass "flow routes signals on $signal_layers and clocks on $clock_layers"
}
set layer_faults 0
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] in {M8 M9} && $type ni {POWER GROUND}} {
        fail "[$net getName] has special wiring on M8 or M9"
        incr layer_faults
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    fail "$name pins are on [lsort -unique $layers], expected M9"
    incr layer_faults
  }
}
if {$layer_faults == 0} {
  pass "M8 and M9 carry only VDD and VSS, whose pins are on M9"
}

# Scan flops
set scan_count 0
set lockup_count 0
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_count
  } elseif {[string match DLL* $master] && [string match scan_chain*_lockup* [$inst getName]]} {
    # Lockup latches that the stitching stage puts between clock branches
    incr lockup_count
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
set allowed {}
set unexpected {}
foreach item $plain {
  if {$non_scan_flops ne "" && [regexp $non_scan_flops [lindex $item 0]]} {
    lappend allowed $item
  } else {
    lappend unexpected $item
  }
}
if {$scan_count == 0} {
  fail "no scan flops"
} elseif {[llength $unexpected]} {
  foreach item [lrange $unexpected 0 9] {
    fail "$item is not a scan flop"
  }
  fail "[llength $unexpected] flops without scan"
} else {
  pass "$scan_count scan flops, $lockup_count lockup latches, [llength $allowed] synchroniser flops without scan"
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: floorplan and scan targets met"
