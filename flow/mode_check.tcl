# Tiler timing of one sign-off mode at one corner, as sign-off times it: one session for each mode
# and corner, the mode's own SDC read after the parasitics, so that at_mean_arrival picks the
# reference register of the port budgets from this mode's registers at this corner. Writes the
# worst slacks, the reference registers, the hold endpoints under the margin and, at TT, the
# register clock pins over the slew limit. flow/mode_check.py runs it for every mode and corner.
source [file join [file dirname [info script]] common.tcl]

set mode $::env(TILER_MODE)
set corner $::env(TILER_MODE_CORNER)
set db_file $::env(TILER_MODE_DB)
set spef_file $::env(TILER_MODE_SPEF)
set report $::env(TILER_MODE_REPORT)
# Both in ps, the session's time unit
set hold_margin $::env(TILER_MODE_HOLD_MARGIN)
set slew_limit $::env(TILER_MODE_SLEW_LIMIT)
if {$mode ni {func shift bist}} {
  error "mode_check: TILER_MODE is '$mode', not func, shift or bist"
}
foreach file [list $db_file $spef_file constraints/$mode.sdc] {
  if {![file exists $file]} {
    error "mode_check: $file does not exist"
  }
}

# Read the clock gates without the condition on their falling clock arc. With it, OpenSTA passes no
# rising edge through a gate that case analysis holds open (SE at 1 in shift), so the registers
# behind the gate go untimed, while sign-off times them ('signoff help closing'). The sessions read
# run-time copies of the kit's sequential views so mended, in the build folder.
set mended_lib_dir $out_dir/liberty_mended
file mkdir $mended_lib_dir
rename corner_libs corner_libs_kit
proc corner_libs {corner {flavors {LVT RVT}}} {
  global mended_lib_dir
  set libs {}
  foreach lib [corner_libs_kit $corner $flavors] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      lappend libs $lib
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      error "mode_check: no clock gate arc condition found in $lib"
    }
    # Sessions of one corner run side by side: each writes its own file and renames it into place
    set copy $mended_lib_dir/[file tail $lib]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    puts "mode_check: [file tail $lib] read with $count clock gate arc conditions removed"
    lappend libs $copy
  }
  return $libs
}

read_timing_views [list $corner]
read_db $db_file
if {[has_slvt_library]} {
  read_slvt_views
}

# Nets that the SPEF leaves out (the ECO's new and rewired nets) keep the placement estimate on the
# kit's wire values; every net in the SPEF takes its extracted parasitics
set_parasitics_model
estimate_parasitics -placement
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_sdc_strict constraints/$mode.sdc
# The SDC's set_load is timed only once the SPEF is read again ('signoff help timing')
read_spef -corner $corner $spef_file

set scene [sta::find_scene $corner]
set handle [open $report w]
foreach side {max min} name {setup hold} {
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  puts $handle [format "%s %.1f %.1f" $name [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  puts $handle "reference $clock $label"
}

# Hold endpoints under the margin, each with its worst slack
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  puts $handle [format "hold_endpoint %s %.1f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  incr count
}
puts $handle "hold_endpoints $count"

# Register clock pin slew, which sign-off limits at TT
if {$corner eq "TT"} {
  set over 0
  set worst 0.0
  set pins 0
  foreach pin [sta::all_registers -clock_pins] {
    incr pins
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $slew_limit} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1} {
      set driver_cell [get_cells -of_objects $driver]
      set driver_text "[get_full_name $driver_cell] [get_property $driver_cell ref_name]"
    } else {
      set ports [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}]
      set driver_text "[expr {[llength $ports] ? [join $ports ,] : {none}}] port"
    }
    puts $handle [format "clock_slew %s %.1f %s %s" [get_full_name $pin] $slew [get_full_name $net] $driver_text]
    incr over
  }
  puts $handle [format "clock_pins %d over %d worst %.1f" $pins $over $worst]
}
close $handle
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > [file rootname $report]_hold.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > [file rootname $report]_setup.rpt
puts "mode_check: $mode $corner written to $report"
