# Tiler timing ECO on the routed database
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_modes.tcl]

set stage_start [clock seconds]
file delete -force $out_dir/10_eco.odb $out_dir/10_eco_placed.odb $report_dir/eco_access_nets.txt $report_dir/eco_state.txt

# Extract the routed wires in a session of its own, because extraction rewrites them without the
# router's patches and this session writes its database later. TILER_ECO_SPEF can name an
# extraction of this same database instead.
if {[info exists ::env(TILER_ECO_SPEF)] && $::env(TILER_ECO_SPEF) ne ""} {
  set spef $::env(TILER_ECO_SPEF)
} else {
  set spef $out_dir/9_route.spef
  exec env TILER_EXTRACT_DB=$out_dir/9_route.odb TILER_EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
}
# Time the routed database in every sign-off mode and corner meanwhile
file delete -force $report_dir/eco_routed_modes.status
exec bash -c "python3 [file join [file dirname [info script]] mode_check.py] --db $out_dir/9_route.odb --spef $spef \
  --tag eco_routed --jobs 4 --threads 2 --hold-margin $mode_hold_trigger --slew-limit $mode_slew_limit \
  > $report_dir/eco_routed_modes.log 2>&1; echo \$? > $report_dir/eco_routed_modes.status" &
set ::clock_tree_built 1
load_stage $out_dir/9_route.odb
set block [ord::get_db_block]

# Add the SLVT cells for the repair's threshold swaps. They share every pin and obstruction of
# their LVT twins but the implant, so a swapped cell keeps its wires.
if {![has_slvt_library]} {
  read_lef -library $slvt_lef
  read_slvt_views
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
puts "eco: parasitics from $spef at [expr {[clock seconds] - $stage_start}] s"

# Record every miss that sign-off reads: setup and hold in func, hold with the test registers on
# clk as in shift, and slew with test_mode free
proc report_misses {stage} {
  global report_dir
  report_timing_summary $stage
  set_case_analysis 1 [get_ports test_mode]
  set shift_ss [sta::worst_slack_scene [sta::find_scene SS] min]
  set shift_ff [sta::worst_slack_scene [sta::find_scene FF] min]
  report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/${stage}_shift_hold.txt
  unset_case_analysis [get_ports test_mode]
  set slews [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports test_mode]
  set handle [open $report_dir/${stage}_timing.txt a]
  puts $handle [format "shift min worst slack %.1f ps at SS, %.1f ps at FF" [expr {$shift_ss * 1e12}] [expr {$shift_ff * 1e12}]]
  puts $handle "slew violations $slews"
  puts $handle "setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
  close $handle
  report_checks -path_delay max -scenes SS -group_path_count 3 -fields {cap slew} -digits 1 > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/${stage}_hold.txt
  puts "eco: $stage [string map {"\n" ", "} [string trim [exec cat $report_dir/${stage}_timing.txt]]]"
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [expr {min($shift_ss, $shift_ff)}] $slews]
}
lassign [report_misses eco_routed] setup_slack hold_slack shift_slack slews
report_branches eco_routed

# Find register clock pins far from the driver of their clock net. The tree builder can leave a
# register on a branch net among the next level's buffers. In run 14 a flop 63 um of wire from its
# branch's BUFx12 read 67.5 ps of clock pin slew at TT at sign-off, against 60, and a stronger
# driver alone gave 64.0 ps: the wire sets the slew. Each such register gets a leaf buffer of its
# own beside it on the same branch, as the macros do in the clock tree stage. Hanging it on the
# macro's leaf buffer beside it instead raised its estimated slew at SS from 83.9 to 91.3 ps, since
# that buffer drives the macro's two clock pins. Timing repair below then sees the new latency.
set clock_pin_reach 25
# Leaf nets get a reach of their own. On run 21's routed block 39 of 30,955 register clock pins
# stood more than 25 um (Manhattan, centre to centre) from their leaf driver and 7 more than 50 um.
# Those 7 read 48.6 to 84.2 ps at TT after its ECO (one bist_clock synchroniser 96 um from its
# BUFx12 failed sign-off at 84.2 ps), while none stood between 45 and 63 um and every pin within
# 45 um read at most 39.0 ps. A leaf reach of 25 um would add 32 buffers for nothing.
set clock_leaf_reach 50
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc far_clock_pins {block branch_reach_um leaf_reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master]} {
        # Dummy loads from the tree builder drive nothing and leave a leaf net a leaf
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          incr buffers
        }
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        lappend registers $iterm
      }
    }
    if {$driver eq ""} continue
    set reach [expr {($buffers ? $branch_reach_um : $leaf_reach_um) * $dbu}]
    lassign [cell_centre $driver] driver_x driver_y
    foreach iterm $registers {
      lassign [cell_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} {
        lappend far [list $iterm [expr {double($distance) / $dbu}]]
      }
    }
  }
  return $far
}
set clock_moves [far_clock_pins $block $clock_pin_reach $clock_leaf_reach]
puts "eco: [llength $clock_moves] register clock pins more than $clock_pin_reach um from a branch driver\
  or $clock_leaf_reach um from a leaf driver"

# The routed database in every mode and corner
while {![file exists $report_dir/eco_routed_modes.status]} {
  after 5000
}
set handle [open $report_dir/eco_routed_modes.status]
set status [string trim [read $handle]]
close $handle
if {$status ne "0"} {
  error "eco: mode check of the routed database failed (exit code $status), see $report_dir/eco_routed_modes.log"
}
puts [exec cat $report_dir/eco_routed_modes.txt]
lassign [read_mode_summary $report_dir/eco_routed_modes.txt] routed_holds routed_slews

# Pass the routed database on unchanged when nothing fails
set state_file $report_dir/eco_state.txt
if {$setup_slack >= 0 && $hold_slack >= 0 && $shift_slack >= 0 && $slews == 0 && ![llength $clock_moves] &&
    ![dict size $routed_holds] && ![dict size $routed_slews]} {
  puts "eco: nothing to repair"
  exec cp $out_dir/9_route.odb $out_dir/10_eco_placed.odb
  exec echo unchanged > $state_file
  puts "stage: wrote $out_dir/10_eco_placed.odb"
  exit
}

# Note each cell's master and place and each net's pins, to find what the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Name a master without its threshold, so that a swap between LVT and SLVT twins is no change
proc twin_name {master} {
  return [regsub {_ASAP7_75t_(L|SL)$} [$master getName] {}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [twin_name [$inst getMaster]] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
puts "eco: noted [dict size $cells_before] cells and [dict size $pins_before] nets"

# Give each far register clock pin a leaf buffer of its own, placed at the register and
# legalised with the repair's cells
set clock_pin_buffers 0
proc give_leaf_buffer {iterm} {
  global block vt clock_pin_buffers
  set branch [$iterm getNet]
  set register [$iterm getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt] clock_pin_buffer_[incr clock_pin_buffers]]
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clock_pin_buffer_${clock_pin_buffers}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf
  $iterm disconnect
  $iterm connect $leaf
  return [$buffer getName]
}
foreach move $clock_moves {
  lassign $move iterm distance
  set branch_name [[$iterm getNet] getName]
  set buffer [give_leaf_buffer $iterm]
  puts [format "eco: %s/CLK on %s, %.1f um from its driver, given leaf buffer %s" [[$iterm getInst] getName] \
    $branch_name $distance $buffer]
}

# Mend the clock pins that read over the slew limit at TT on the routed database before the setup
# repair, so that it sees their new latencies
if {[dict size $routed_slews]} {
  puts "eco: [dict size $routed_slews] clock pins over the slew limit on the routed database: [mend_clock_slews $routed_slews] changes"
}

# Scale the placement estimate's wire capacitance to the extraction's on the nets of the paths
# that the repair will work on. The repair estimates each net it touches from placement, and
# in runs 14 and 16 the routed worst slack came out 22 to 28 ps under the repair's estimate. Run
# 17's extraction read 19% more wire capacitance than the estimate on such nets. The resistance
# stays at the kit's value, which the extraction does not give per net. The comparison runs in a
# session of its own, because a placement estimate on top of read parasitics leaves the
# resizer's parasitics inconsistent (EST-0104).
exec env TILER_CALIBRATION_SPEF=$spef openroad -no_init -no_splash -exit \
  [file join [file dirname [info script]] eco_calibrate.tcl] >@ stdout 2>@ stderr
set handle [open $report_dir/eco_calibration.txt]
if {![regexp {capacitance_ratio (\S+)} [read $handle] -> capacitance_ratio]} {
  error "eco: no capacitance ratio in $report_dir/eco_calibration.txt"
}
close $handle
set handle [open $platform_dir/setRC.tcl]
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $handle] -> signal_resistance signal_capacitance]} {
  error "eco: no signal wire values in $platform_dir/setRC.tcl"
}
close $handle
set_wire_rc -signal -resistance $signal_resistance -capacitance [expr {$signal_capacitance * $capacitance_ratio}]
puts [format "eco: placement estimate of signal wires scaled by %.3f" $capacitance_ratio]

# Keep the resizer on placement estimates for the nets it changes. On a routed block repair_timing
# asks the incremental global router for them, which stopped on RSZ-0074 where a net's stored
# guides miss a pin. Every other net keeps its extracted parasitics.
proc repair_on_estimates {args} {
  rename ::design_is_routed ::design_is_routed_checked
  proc ::design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement
  set failed [catch {repair_timing {*}$args} message]
  rename ::design_is_routed {}
  rename ::design_is_routed_checked ::design_is_routed
  if {$failed} {
    error $message
  }
}
est::set_parasitics_src placement
remove_fillers
global_route -start_incremental

# Repair slew with test_mode free, then setup by sizing, with buffering only where sizing falls short.
# Buffer removal stays off: on the routed block of 4be0d9a its first move stopped the repair with
# GRT-0703 (no routed segment at a pin of the merged net), while sizing and threshold swaps alone
# took setup from -38.7 to +10.3 ps.
# The setup margin covers the route after the repair. When the incremental route stops on a pin
# without access point (DRT-1231), every net is routed again from the stored guides, and the worst
# setup slack moved from the estimate by -1.7 ps in run 12 and by -21.8 ps in run 14
# (+10.3 to -11.5 ps, all four misses from triangle_slot to u_primblock.entry_index).
set setup_margin 30
set hold_margin 10
repair_design_all -slew_margin 10 -cap_margin 10
repair_on_estimates -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_last_gasp -skip_buffer_removal
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  puts [format "eco: setup %.1f ps after sizing, buffering allowed" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  repair_on_estimates -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning -skip_last_gasp -skip_buffer_removal
}

# Repair hold on the kit's wire values, because the scaled estimate makes new wires slower and
# can hide hold misses. In run 17 hold came out 9.8 ps under the scaled estimate (+0.2 ps, into
# the vertex cache macros), where run 16 lost 4.9 ps to its route.
set_wire_rc -signal -resistance $signal_resistance -capacitance $signal_capacitance

# Repair hold in func, then with the test registers on clk as in shift
repair_on_estimates -hold -hold_margin $hold_margin -max_buffer_percent 2
set_case_analysis 1 [get_ports test_mode]
repair_on_estimates -hold -hold_margin $hold_margin -max_buffer_percent 2

# Mend the endpoints that hold repair left (RSZ-0064) with a delay cell ahead of each
foreach shift {1 0} {
  set_case_analysis $shift [get_ports test_mode]
  set left [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0] {
    dict set left [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
  }
  dict for {pin slack} $left {
    if {[catch {get_pins $pin} load] || $load eq ""} {
      puts [format "eco: hold %.1f ps left at port %s" $slack $pin]
      continue
    }
    puts [format "eco: hold %.1f ps left at %s, delay cell added" $slack $pin]
    insert_buffer -load_pins $load -buffer_cell HB1xp67_ASAP7_75t_L
  }
}
# Hold and clock pin slew in every sign-off mode and corner
set_case_analysis 0 [get_ports test_mode]
set mode_round [repair_modes]
puts [format "eco: after the mode repair setup %.1f ps at SS (flow constraints, estimates)" [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]]
set slvt_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
puts "eco: repaired at [expr {[clock seconds] - $stage_start}] s, $slvt_cells SLVT cells"

# Legalise the new and resized cells only. Every other cell is locked in place meanwhile, so
# that the router keeps its wires.
set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [twin_name [$inst getMaster]]} {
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
check_placement -verbose -report_file_name $report_dir/eco_check.txt

# Find the cells that the repair added, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [twin_name [$inst getMaster]] [$inst getLocation]]} {
    lappend changed $inst
  }
}

# Find their neighbours in the row. A changed cell can take the access points of a neighbour's
# pins, and the detailed router then stops on an untouched net with DRT-1231, so the neighbours'
# signal nets are routed again too.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.2 * $dbu)}]
set bucket [expr {2 * $dbu}]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
    dict lappend rows "[$box yMin],$x" $inst
  }
}
set neighbours [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  for {set x [expr {$low / $bucket}]} {$x <= $high / $bucket} {incr x} {
    if {![dict exists $rows "[$box yMin],$x"]} continue
    foreach other [dict get $rows "[$box yMin],$x"] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $low && [$other_box xMin] <= $high} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}

# Remove the wires of every net whose pins changed, whose cells were resized or moved, or that
# reaches a changed cell's neighbour, except clock nets at a neighbour
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set changed_count [dict size $touched]
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set handle [open $report_dir/eco_touched_nets.txt w]
dict for {name net} $touched {
  puts $handle $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle
puts "eco: [llength $changed] cells changed, [dict size $neighbours] neighbours,\
  [dict size $touched] nets to route again ($changed_count on changed cells)"

# Route the touched nets globally. On the first routed block the incremental router found
# congestion round them (GRT-0116) and stopped; the few nets that cross a full edge are left to
# the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
report_misses eco_placed
write_stage $out_dir/10_eco_placed.odb
exec echo repaired > $state_file
puts "eco: placed at [expr {[clock seconds] - $stage_start}] s"
