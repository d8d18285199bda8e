# Tiler flow shared steps
source [file join [file dirname [info script]] config.tcl]

set top $::env(TILER_TOP)
set out_dir $::env(TILER_BUILD)
set report_dir $out_dir/reports
set flow_sdc $::env(TILER_SDC)
file mkdir $report_dir
set_thread_count $::env(TILER_THREADS)

# Read the technology, cell and macro LEFs
proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read the slow corner first, so that its units (ps, fF) are the session's. The stages up to the
# detailed route time SS and FF; the ECO and finish stages add TT, which sign-off also checks.
set timing_corners {SS FF}
proc read_timing_views {{corners {SS FF}}} {
  global macro_libs platform_dir timing_corners
  source $platform_dir/liberty_suppressions.tcl
  set timing_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Stop the stage on any STA warning while the SDC is read, above all on a name that matches nothing
proc read_sdc_strict {file} {
  rename ::sta::sta_warn ::sta::sta_warn_loose
  proc ::sta::sta_warn {id msg} {
    error "SDC: STA-[format %04d $id] $msg"
  }
  set failed [catch {read_sdc $file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_loose ::sta::sta_warn
  if {$failed} {
    error "reading $file: $message"
  }
  puts "sdc: $file read with no warning"
}

# Read the SLVT views, once the database holds the SLVT cell library
proc read_slvt_views {} {
  global timing_corners
  foreach corner $timing_corners {
    foreach lib [corner_libs $corner SLVT] {
      read_liberty -corner $corner $lib
    }
  }
}

proc has_slvt_library {} {
  global slvt_library
  return [expr {[[ord::get_db] findLib $slvt_library] ne "NULL"}]
}

# Estimate wires with the kit's layer values
proc set_parasitics_model {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance, which the kit leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Load a stage's database with its views and constraints
proc load_stage {db_file {corners {SS FF}}} {
  global flow_sdc dont_use_cells max_fanout
  read_timing_views $corners
  read_db $db_file
  if {[has_slvt_library]} {
    read_slvt_views
  }
  read_sdc_strict $flow_sdc
  set_parasitics_model
  set_dont_use $dont_use_cells
  # Limit fanout in the flow only, so that repair builds trees for wide nets such as scan_en
  set_max_fanout $max_fanout [current_design]
}

# Stop on unconstrained endpoints, unclocked registers, loops and bad generated clocks
proc fail_unless_constrained {stage} {
  global report_dir
  set report $report_dir/${stage}_check_setup.txt
  set clean [check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose > $report]
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {!$clean || $text ne ""} {
    puts $text
    error "$stage: check_setup found problems, see $report"
  }
  puts "$stage: check_setup clean"
}

# Connect every VDD and VSS pin, new cells included
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc write_stage {db_file} {
  write_db $db_file
  puts "stage: wrote $db_file"
}

# Record setup at SS and hold at every corner of the session
proc report_timing_summary {stage} {
  global report_dir timing_corners
  set handle [open $report_dir/${stage}_timing.txt w]
  foreach {corner side} [concat {SS max} {*}[lmap corner $timing_corners {list $corner min}]] {
    set scene [sta::find_scene $corner]
    set slack [sta::worst_slack_scene $scene $side]
    set tns [sta::total_negative_slack_scene_cmd $scene $side]
    puts $handle [format "%s %s worst slack %.1f ps, total negative slack %.1f ps" $corner $side [expr {$slack * 1e12}] [expr {$tns * 1e12}]]
  }
  close $handle
}

# Repair slew, capacitance and fanout with test_mode's case analysis lifted. The flow holds
# test_mode at 0, so the timer gives its nets, and the nets that it alone drives, no slew, and
# repair left them alone: the first full build's test_mode buffer and a gate behind it drove
# 0.35 ns and 0.88 ns at SS, which sign-off reads in every mode.
proc repair_design_all {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}
