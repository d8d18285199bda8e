# Tiler final checks
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $out_dir/10_eco.odb {SS TT FF}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the placement, fill included
check_placement -verbose -report_file_name $report_dir/finish_placement.txt
puts "finish: placement legal"

# Check that fill covers every row site
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set gap [expr {($row_area - $cell_area) / $dbu / $dbu}]
if {abs($gap) > 0.01} {
  error [format "finish: cells cover %.3f um2 less than the rows" $gap]
}
puts "finish: rows filled"

# Check that every signal net with two pins or more carries wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "finish: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}
puts "finish: every signal net routed"

# Keep antenna misses only where make signoff keeps a dirty route, so that sign-off reports them
set antenna_nets [check_antennas -report_file $report_dir/finish_antenna.txt]
if {$antenna_nets > 0} {
  if {!([info exists ::env(TILER_DROUTE_KEEP_DIRTY)] && $::env(TILER_DROUTE_KEEP_DIRTY) eq "1")} {
    error "finish: $antenna_nets nets break antenna rules"
  }
  puts "finish: WARNING $antenna_nets nets break antenna rules, kept since TILER_DROUTE_KEEP_DIRTY is 1"
} else {
  puts "finish: no antenna violation"
}

# Mend the slew misses of the routed wires by swapping each driver for its SLVT twin. The twin
# shares every pin and obstruction of the LVT cell, so the wires stay as routed. The extraction
# runs in a session of its own, because it rewrites the wires without the router's patches, and
# slew is read with test_mode free, as sign-off reads it in every mode.
set swap_spef $out_dir/10_eco.spef
exec env TILER_EXTRACT_DB=$out_dir/10_eco.odb TILER_EXTRACT_SPEF=$swap_spef \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
if {![has_slvt_library]} {
  read_lef -library $slvt_lef
  read_slvt_views
}
foreach corner $timing_corners {
  read_spef -corner $corner $swap_spef
}
set swap_report [open $report_dir/finish_swaps.txt w]
set total_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "finish: slew report names pin '$pin_name', which matches [llength $pin] pins"
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach one $driver {
      lappend drivers [get_full_name [get_cells -of_objects $one]]
    }
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] == 0} break
  set swaps 0
  foreach name $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_L$} $master -> base]} {
      puts $swap_report "round $round: $name $master kept, no LVT cell"
      continue
    }
    if {![replace_cell $cell ${base}_SL]} {
      puts $swap_report "round $round: $name $master kept, no SLVT twin"
      continue
    }
    puts $swap_report "round $round: $name $master to ${base}_SL"
    incr swaps
    incr total_swaps
  }
  if {$swaps == 0} break
}
set slews [sta::max_slew_violation_count]
puts $swap_report "slew violations after the swaps: $slews"
close $swap_report
puts "finish: $total_swaps drivers swapped for SLVT twins, $slews slew violations left"

# Mend hold in every mode and corner by threshold swaps, which keep the wires (flow/hold_swap.tcl)
source [file join [file dirname [info script]] hold_swap.tcl]
repair_hold_by_swaps $swap_spef

# Write the database and the DEF for streaming before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "finish: wrote $out_dir/final.odb, final.def and final.v"

# Report timing on extracted parasitics, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $out_dir/final.spef
}
report_timing_summary finish

# Report hold with the test registers on clk as in shift, and slew with test_mode free, which
# sign-off reads in every mode
set_case_analysis 1 [get_ports test_mode]
set shift_ss [sta::worst_slack_scene [sta::find_scene SS] min]
set shift_ff [sta::worst_slack_scene [sta::find_scene FF] min]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/finish_shift_hold.txt
unset_case_analysis [get_ports test_mode]
set slews [sta::max_slew_violation_count]
report_check_types -max_slew -violators > $report_dir/finish_slew.txt
set_case_analysis 0 [get_ports test_mode]
set handle [open $report_dir/finish_timing.txt a]
puts $handle [format "shift min worst slack %.1f ps at SS, %.1f ps at FF" [expr {$shift_ss * 1e12}] [expr {$shift_ff * 1e12}]]
puts $handle "slew violations $slews"
close $handle
report_clock_skew -setup -digits 1 > $report_dir/finish_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/finish_skew.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {cap slew} -digits 1 > $report_dir/finish_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/finish_hold.txt
puts "finish: [string map {"\n" ", "} [string trim [exec cat $report_dir/finish_timing.txt]]]"

# Hold, setup and clock pin slew in every sign-off mode and corner, a session each, as sign-off
# times them (reports/finish_modes.txt). A miss is recorded, not stopped on, so that sign-off reads it.
exec python3 [file join [file dirname [info script]] mode_check.py] --db $out_dir/final.odb --spef $out_dir/final.spef \
  --tag finish --jobs 5 --threads 2 --hold-margin 0 --slew-limit 60 >@ stdout 2>@ stderr
