# Tiler global placement
source [file join [file dirname [info script]] common.tcl]

load_stage $out_dir/4_scan.odb
fail_unless_constrained gpl

# Place, with the pins fixed where the floorplan put them. Timing-driven
# mode is left off for now: its rebuffering ran for over 40 minutes on the
# gated-clock RTL at 180,000 cells while setup still misses by about 1 ns.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Give each constant input its own tie
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 1 [join $tie /]
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
connect_supplies

report_timing_summary gpl
write_stage $out_dir/5_gpl.odb
