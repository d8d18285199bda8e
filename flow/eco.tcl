# Tiler timing ECO on the routed database
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $out_dir/9_route.odb
set block [ord::get_db_block]
set stage_start [clock seconds]

# Extract the routed wires, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/9_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/9_route.spef
}
report_timing_summary eco_routed
puts "eco: routed [string map {"\n" ", "} [string trim [exec cat $report_dir/eco_routed_timing.txt]]]"

set setup_slack [sta::worst_slack_scene [sta::find_scene SS] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene FF] min]
set hold_margin 5e-12
if {$setup_slack >= 0 && $hold_slack >= $hold_margin} {
  puts "eco: nothing to repair"
  write_stage $out_dir/10_eco.odb
  return
}

# Note each cell's master and place and each net's pins, to find what the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
puts "eco: noted [dict size $cells_before] cells and [dict size $pins_before] nets"

# Repair setup by sizing only, then hold with buffers, on the extracted wires
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 10 -skip_last_gasp -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin [expr {$hold_margin * 1e12}] -max_buffer_percent 2
puts "eco: repaired at [expr {[clock seconds] - $stage_start}] s"

# Legalise the new and resized cells only. Every other cell is locked in place meanwhile, so
# that the router keeps its wires.
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# Remove the wires of every net whose pins changed or whose cells were resized or moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [dict get $cells_before [$inst getName]]
      if {$before ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $touched] nets to route again"

# Route the touched nets, then fill the rows again. On the first routed block the incremental
# router found congestion round the touched nets (GRT-0116) and stopped; the few nets that cross a
# full edge are left to the detailed router, which reroutes them with the rest.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement [concat $fill_cells [lmap name $fill_cells {regsub {_L$} $name _R}]]
connect_supplies
check_placement -verbose -report_file_name $report_dir/eco_placement.txt

set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.txt]
set handle [open $report_dir/eco_violations.txt w]
puts $handle "routing_violations $violations"
puts $handle "antenna_nets $antenna_nets"
puts $handle "nets_rerouted [llength $touched]"
close $handle
puts "eco: routed at [expr {[clock seconds] - $stage_start}] s with $violations violations and $antenna_nets antenna nets"
if {$violations > 0 || $antenna_nets > 0} {
  if {!([info exists ::env(TILER_DROUTE_KEEP_DIRTY)] && $::env(TILER_DROUTE_KEEP_DIRTY) eq "1")} {
    write_db $out_dir/10_eco_failed.odb
    error "eco: $violations routing violations and $antenna_nets antenna nets, database kept as $out_dir/10_eco_failed.odb"
  }
  puts "eco: WARNING violations kept, TILER_DROUTE_KEEP_DIRTY is 1"
}

write_stage $out_dir/10_eco.odb
