# Tiler ECO detailed route
source [file join [file dirname [info script]] common.tcl]

# Pass the database on when the ECO found nothing to repair
file delete -force $out_dir/10_eco.odb $out_dir/10_eco_failed.odb
set handle [open $report_dir/eco_state.txt]
set state [string trim [read $handle]]
close $handle
if {$state eq "unchanged"} {
  exec cp $out_dir/10_eco_placed.odb $out_dir/10_eco.odb
  puts "eco: nothing to route"
  puts "stage: wrote $out_dir/10_eco.odb"
  exit
}
read_db $out_dir/10_eco_placed.odb
set block [ord::get_db_block]
set stage_start [clock seconds]

# Route every net again from the global routes stored in the database. The incremental route of
# the changed nets alone served the early ECOs, but stopped on pins without access points (DRT-1231) in runs 10, 12, 14 and
# 15, in runs 14 and 15 after about 1,380 s, each time on nets that the ECO had not touched, and
# the try after it then routed every net clean. Removing only the nets of those pins did not serve
# either: the third of three such tries of one ECO still stopped, each time on other pins. A route
# without any old wires starts as the detailed route stage does, which found access to every pin.
# TILER_ECO_ROUTE_INCREMENTAL=1 tries the incremental route first, as before.
set access_file $report_dir/eco_access_nets.txt
set full_route [expr {[file exists $access_file] || !([info exists ::env(TILER_ECO_ROUTE_INCREMENTAL)] && \
  $::env(TILER_ECO_ROUTE_INCREMENTAL) eq "1")}]
if {$full_route} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of all $destroyed routed nets removed, routing again from the stored global routes"
} else {
  puts "eco: routing the changed nets incrementally"
}

# Fill the rows before routing, as the detailed route stage does, so that the router sees the
# decap cells' M1 obstructions. The placer matches each gap's implant, so the gaps beside the
# ECO's SLVT cells take the SLVT twins.
set fill_masters [concat $fill_cells [lmap name $fill_cells {regsub {_L$} $name _R}]]
if {[has_slvt_library]} {
  lappend fill_masters {*}[lmap name $fill_cells {regsub {_L$} $name _SL}]
}
filler_placement $fill_masters
check_placement -verbose -report_file_name $report_dir/eco_placement.txt
connect_supplies

# Give guides to each net with two pins or more that has none. In run 16 the ECO's incremental
# global route left one new net without guides, clock_pin_buffer_2_net, from a clock buffer to the
# flop that abuts it, whose two pins lie in neighbouring cells of the global-route grid; the
# detailed router then left it without wires and the finish stage stopped. Such a net gets
# guides on M1 and M2 over the grid cells that hold its pins, as the global router gives a net
# inside one cell.
proc grid_span {lines low high} {
  set from [lindex $lines 0]
  set to [lindex $lines end]
  foreach line $lines {
    if {$line <= $low} {
      set from $line
    }
  }
  foreach line [lreverse $lines] {
    if {$line >= $high} {
      set to $line
    }
  }
  return [list $from $to]
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [[ord::get_db] getTech]
set guide_layers [list [$tech findLayer M1] [$tech findLayer M2]]
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2 || [llength [$net getGuides]]} continue
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lassign [grid_span $grid_x $x_low $x_high] x_from x_to
  lassign [grid_span $grid_y $y_low $y_high] y_from y_to
  set rect [odb::new_Rect $x_from $y_from $x_to $y_to]
  odb::dbGuide_create $net [lindex $guide_layers 0] [lindex $guide_layers 1] $rect 0
  odb::dbGuide_create $net [lindex $guide_layers 1] [lindex $guide_layers 0] $rect 0
  puts [format "eco: %s had no guides, given guides on M1 and M2 over (%.3f %.3f) (%.3f %.3f)" [$net getName] \
    [expr {double($x_from) / [$block getDbUnitsPerMicron]}] [expr {double($y_from) / [$block getDbUnitsPerMicron]}] \
    [expr {double($x_to) / [$block getDbUnitsPerMicron]}] [expr {double($y_to) / [$block getDbUnitsPerMicron]}]]
  incr guided
}
puts "eco: $guided nets given guides"

# Route what has no wires and repair around it. In the first try the other nets keep their wires:
# the router takes them as its starting point (incremental mode).
set_routing_layers -signal $signal_layers -clock $clock_layers
set iterations [expr {[info exists ::env(TILER_ECO_ROUTE_ITERATIONS)] ? $::env(TILER_ECO_ROUTE_ITERATIONS) : 20}]
set failed [catch {
  tee -file $report_dir/eco_droute.log \
    [list detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $iterations -verbose 1]
} message]
puts "eco: detailed route ended at [expr {[clock seconds] - $stage_start}] s"

# Stop with exit code 3 when pins lost their access points, after noting their nets for the next
# try. The router cannot be restarted in the same session.
if {$failed} {
  set handle [open $report_dir/eco_droute.log]
  set found {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $line -> pin_name]} {
      set iterm [$block findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend found [[$iterm getNet] getName]
      }
    }
  }
  close $handle
  if {[llength $found] == 0} {
    error "eco: detailed route failed: $message"
  }
  set handle [open $access_file a]
  puts $handle [join [lsort -unique $found] "\n"]
  close $handle
  puts "eco: pins without access point on [llength [lsort -unique $found]] nets, noted in $access_file"
  if {$full_route} {
    error "eco: detailed route of every net found pins without access point"
  }
  exit 3
}

set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.txt]
set handle [open $report_dir/eco_violations.txt w]
puts $handle "routing_violations $violations"
puts $handle "antenna_nets $antenna_nets"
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
