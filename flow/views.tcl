# Tiler hand-off views: the abstract LEF and one corner's Liberty timing model.
# make views runs this once for each corner (TILER_VIEW_CORNER = SS or FF), each in a session of
# its own: with both corners loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the chip's top.
source [file join [file dirname [info script]] config.tcl]

set top $::env(TILER_TOP)
set out_dir $::env(TILER_BUILD)
set view_dir $out_dir/views
set corner $::env(TILER_VIEW_CORNER)
if {$corner ni {SS FF}} {
  error "views: TILER_VIEW_CORNER is '$corner', not SS or FF"
}
file mkdir $view_dir
set_thread_count $::env(TILER_THREADS)

# One corner's cells and macros only
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $out_dir/final.odb
if {[[ord::get_db] findLib $slvt_library] ne "NULL"} {
  foreach lib [corner_libs $corner SLVT] {
    read_liberty $lib
  }
}

# The functional constraints without the input driver: the chip's top adds its own, and a driver
# here would count into every arc of the model.
set ::clock_tree_built 1
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
set failed [catch {read_sdc constraints/func.sdc} message]
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell
if {$failed} {
  error "views: reading constraints/func.sdc: $message"
}
read_spef $out_dir/final.spef
set_propagated_clock [all_clocks]

set slack [sta::worst_slack_cmd max]
puts [format "views: %s worst setup slack %.1f ps in the model's session" $corner [expr {$slack * 1e12}]]
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
puts "views: wrote $view_dir/${top}_$corner.lib"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  puts "views: wrote $view_dir/$top.lef"
}
