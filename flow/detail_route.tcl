# Tiler detailed route
source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/8_groute.odb
set block [ord::get_db_block]
set stage_start [clock seconds]

# Fill the rows before routing, because the decap cells carry M1 obstructions that the router
# must see. Filler added after routing can break spacing to the wires. The RVT twins fill the
# gaps beside the RVT clock gates and clock mux, because the placer matches each gap's implant.
set fill_masters [concat $fill_cells [lmap name $fill_cells {regsub {_L$} $name _R}]]
filler_placement $fill_masters
check_placement -verbose -report_file_name $report_dir/droute_placement.txt
connect_supplies
puts "droute: rows filled"

# Route on the signal layers, following the global routes stored in the database. Fewer
# iterations (TILER_DROUTE_ITERATIONS) give a quick look at routability. The default of 16 bounds
# the stage at about three hours on 12 threads: the first routed run held a plateau of 166 to 250
# violations from its fifth iteration to its 23rd, at up to 5 minutes an iteration.
set_routing_layers -signal $signal_layers -clock $clock_layers
set iterations [expr {[info exists ::env(TILER_DROUTE_ITERATIONS)] ? $::env(TILER_DROUTE_ITERATIONS) : 16}]
detailed_route -output_drc $report_dir/droute_drc.rpt -droute_end_iter $iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "droute: routed at [expr {[clock seconds] - $stage_start}] s with $violations violations"

# A result with violations is never the stage's database, unless TILER_DROUTE_KEEP_DIRTY is 1:
# make signoff sets it so that one run goes on to the GDS and shows every miss, and the counts
# then stand in droute_violations.txt for sign-off's DRC to confirm.
set antenna_nets [check_antennas -report_file $report_dir/droute_antenna.txt]
puts "droute: $antenna_nets nets break antenna rules"
set handle [open $report_dir/droute_violations.txt w]
puts $handle "routing_violations $violations"
puts $handle "antenna_nets $antenna_nets"
close $handle
if {$violations > 0 || $antenna_nets > 0} {
  if {[info exists ::env(TILER_DROUTE_KEEP_DIRTY)] && $::env(TILER_DROUTE_KEEP_DIRTY) eq "1"} {
    puts "droute: WARNING $violations routing violations and $antenna_nets antenna nets kept, TILER_DROUTE_KEEP_DIRTY is 1"
  } else {
    write_db $out_dir/9_route_failed.odb
    error "droute: $violations routing violations (see $report_dir/droute_drc.rpt) and $antenna_nets antenna nets,\
      database kept as $out_dir/9_route_failed.odb"
  }
}

write_stage $out_dir/9_route.odb
