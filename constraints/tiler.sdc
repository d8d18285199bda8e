# Tiler constraints for every mode

if {![info exists tiler_mode] || $tiler_mode ni {func shift bist flow}} {
  error "tiler.sdc: set tiler_mode to func, shift, bist or flow before sourcing"
}
set_units -time ps -capacitance fF

# Main clock
set clk_period [dict get {func 937.5 bist 937.5 flow 937.5 shift 5000.0} $tiler_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controller clock
if {$tiler_mode ne "shift"} {
  set test_clk_period 20000.0
  create_clock -name test_clk -period $test_clk_period [get_ports test_clk]
  set_clock_uncertainty -setup 28 [get_clocks test_clk]
  set_clock_uncertainty -hold 8 [get_clocks test_clk]
}

# Test pins by mode
switch $tiler_mode {
  func -
  bist {
    # Scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
    # The test registers run on test_clk, behind their reset synchroniser.
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Scan shift is on.
    set_case_analysis 1 [get_ports scan_en]
    # The test registers run on clk, and the resets bypass their synchronisers.
    set_case_analysis 1 [get_ports test_mode]
  }
  flow {
    # The test registers see test_clk only. scan_en stays free, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports test_mode]
  }
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macros with typical views only
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram7_2048x39 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set west_inputs [get_ports {vtx_valid vtx_data[*] vtx_slot[*] prim_valid prim_data[*] clip_ready}]
set west_outputs [get_ports {vtx_ready prim_ready clip_valid clip_data[*] clip_format clip_last}]
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready}]
set_load 5 $west_outputs
set_load 10 $axi_outputs
set_load 5 [get_ports {scan_out[*] bist_done[*] bist_pass[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, front end and shader cluster
set_input_delay {*}$outside -max 375 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 375 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East edge, L2 write port
set_input_delay {*}$outside -max 469 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 469 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Scan ports, half a clk period each side
set scan_budget [expr {0.5 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$tiler_mode eq "flow"} {
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  # scan_en switches between shift and capture, well apart from clk edges, and every sign-off mode
  # holds it by case analysis. Bound it to half a shift period (5 ns) so that repair builds a tree
  # for it instead of timing it at 937.5 ps.
  set_max_delay 2500 -from [get_ports scan_en]
}
if {$tiler_mode ne "shift"} {
  # The chain that opens with the test registers takes scan_in into test_clk registers. That path
  # carries data only in shift, where those registers run on clk with a 5 ns period and shift.sdc
  # times it; in func and bist scan_en is held at 0 and those registers take their D pins. The
  # path therefore gets half the shift period in place of the one-clk-period bound on the crossing
  # below (the scan input's own budget is already half a clk period).
  set_max_delay 2500 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks test_clk]
}

# BIST results, half a period of the clock that runs the test registers
if {$tiler_mode eq "shift"} {
  set bist_clock $outside
  set bist_budget $scan_budget
} else {
  set bist_clock [at_mean_arrival test_clk]
  set bist_budget [expr {0.5 * $test_clk_period}]
}
set bist_outputs [get_ports {bist_done[*] bist_pass[*]}]
set_output_delay {*}$bist_clock -max $bist_budget $bist_outputs
set_output_delay {*}$bist_clock -min 0 $bist_outputs

# Asynchronous inputs. bist_start is one in shift only, where test_clk is absent and the test
# registers run on clk and shift.
if {$tiler_mode eq "shift"} {
  set asynchronous_inputs [get_ports {rst_n test_rst_n bist_start bist_select[*]}]
  set_input_delay 0 -clock clk [get_ports {rst_n bist_start bist_select[*]}]
  set_input_delay 0 -clock clk [get_ports test_rst_n]
} else {
  set asynchronous_inputs [get_ports {rst_n test_rst_n bist_select[*]}]
  set_input_delay 0 -clock clk [get_ports {rst_n bist_select[*]}]
  set_input_delay 0 -clock test_clk [get_ports test_rst_n]
}
# These pins change with no relation to clk and enter through two-stage synchronisers, except that
# the resets bypass theirs in shift and bist_start there also reaches the shifting test registers.
# The zero input delays above only start their paths. Bound each to one clk period so that a change
# reaches every first stage within a cycle.
set_max_delay $clk_period -ignore_clock_latency -from $asynchronous_inputs
# The synchronisers take any early change, so hold is not checked from these inputs.
set_false_path -hold -from $asynchronous_inputs

# BIST start, half a test_clk period like the results
if {$tiler_mode ne "shift"} {
  # The chip drives bist_start from test_clk, and the test registers sample it on test_clk with no
  # synchroniser, so that its rising edge clears the results at the first edge. Setup and hold
  # into them are checked against this window.
  set bist_start_budget [expr {0.5 * $test_clk_period}]
  set_input_delay {*}$bist_clock -max $bist_start_budget [get_ports bist_start]
  set_input_delay {*}$bist_clock -min 0 [get_ports bist_start]
  # bist_start also enters clk through the two stages of u_start_sync. Bound that path to the budget
  # plus one clk period. The input delay counts from the reference register's test_clk arrival, so
  # the path from the pin keeps one clk period less that arrival.
  set_max_delay [expr {$bist_start_budget + $clk_period}] -ignore_clock_latency -from [get_ports bist_start] -to [get_clocks clk]
  # The synchroniser takes any early change, so hold is not checked into clk.
  set_false_path -hold -from [get_ports bist_start] -to [get_clocks clk]
}

# Crossings between clk and test_clk
if {$tiler_mode ne "shift"} {
  # The BIST results cross from clk into two-stage synchronisers on test_clk, and no function
  # crosses back (the BIST requests enter from the pins). Bound the crossing to one clk period so
  # that a new value settles within a cycle.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks test_clk]
  # The synchronisers absorb any early change, so hold is not checked across the two clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks test_clk]
  # The scan chain that opens with the test registers returns to clk through its lockup latch.
  # That path carries data only in shift mode, where both ends run on clk, so it gets the same
  # one-period bound and no hold check here.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks test_clk] -to [get_clocks clk]
}
