# Unit timing before placement
source [file join [file dirname [info script]] config.tcl]

set netlist $::env(TILER_BUILD)/1_synth.v
set top $::env(TILER_TOP)

# Read the slow corner and the netlist
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

# Clock the unit at the block's period, with the block's margins
# Units with registers on the free clock take it on free_clk, and both ports carry clk.
set_units -time ps -capacitance fF
set clock_ports [get_ports -quiet {clk free_clk}]
create_clock -name clk -period 937.5 $clock_ports
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late -cell_delay 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Time the unit's ports as registered on the far side
set data_inputs [all_inputs]
foreach port $clock_ports {
  set data_inputs [lsearch -all -inline -not $data_inputs $port]
}
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
foreach pin {rst test_mode scan_en} {
  if {[llength [get_ports -quiet $pin]]} {
    set_false_path -from [get_ports $pin]
  }
}

# Report
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap} -digits 1
