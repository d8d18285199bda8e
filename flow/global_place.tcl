# Tiler global placement
source [file join [file dirname [info script]] common.tcl]

load_stage $out_dir/4_scan.odb
fail_unless_constrained gpl

# Hold the reset synchroniser at the core centre
# Its output reaches nearly every control flop, so the repaired tree starts
# in the middle of the block instead of at the south edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend fixed_boxes [$inst getBBox]
  }
}
proc overlaps_fixed {x_min y_min x_max y_max} {
  global fixed_boxes
  foreach box $fixed_boxes {
    if {$x_min < [$box xMax] && [$box xMin] < $x_max && $y_min < [$box yMax] && [$box yMin] < $y_max} {
      return 1
    }
  }
  return 0
}
set synchroniser {u_reset_sync.first_stage u_reset_sync.second_stage}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$centre_y < [$box yMin] || $centre_y >= [$box yMax] || $centre_x < [$box xMin] || $centre_x >= [$box xMax]} continue
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($centre_x - [$box xMin]) / $site_width) * $site_width}]
  foreach name $synchroniser {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "gpl: no instance $name"
    }
    set width [[$inst getMaster] getWidth]
    while {[overlaps_fixed $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
      incr x $site_width
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend fixed_boxes [$inst getBBox]
    incr x [expr {$width + $site_width}]
  }
  break
}
foreach name $synchroniser {
  if {[[$block findInst $name] getPlacementStatus] ne "FIRM"} {
    error "gpl: $name was not placed at the core centre"
  }
}

# Place, with the pins fixed where the floorplan put them. Timing-driven
# mode is left off for now: its rebuffering ran for over 40 minutes on the
# gated-clock RTL at 180,000 cells while setup still misses by about 1 ns.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Give each constant input its own tie
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 1 [join $tie /]
}

# A buffer at each port that meets logic directly, placed at its pin. Most ports already have one
# from synthesis or repair; the first sign-off run found four without. The clocks get their trees,
# and the scan ports get theirs when the chains are stitched.
set port_buffer_master [[ord::get_db] findMaster $abc_driver]
set port_buffers 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ne "SIGNAL" || $name in {clk test_clk} || [string match scan_* $name]} continue
  set net [$port getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match {BUF*} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  if {[llength $iterms] == 0} continue
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$port_buffers]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block port_buffer_${port_buffers}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr port_buffers
}
puts "gpl: $port_buffers port buffers added"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design_all
connect_supplies

report_timing_summary gpl
write_stage $out_dir/5_gpl.odb
