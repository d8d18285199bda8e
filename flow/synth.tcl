# Tiler synthesis
yosys -import
source [file join [file dirname [info script]] config.tcl]

set top $::env(TILER_TOP)
set out_dir $::env(TILER_BUILD)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the cell and macro views
set cell_libs [corner_libs $synth_corner]
set seq_lib [lsearch -inline $cell_libs *SEQ*]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL
puts "synth: reading [llength $::env(TILER_RTL)] files"
set include_args [lmap dir $::env(TILER_INCLUDE) {string cat -I $dir}]
read_slang --top $top --keep-hierarchy -D SYNTHESIS {*}$include_args {*}$::env(TILER_RTL)
setattr -unset init
hierarchy -check -top $top

# Count clock gates before the hierarchy goes
proc count_selected {pattern} {
  set names [string trim [tee -q -s result.string select -list $pattern]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set gate_count [count_selected t:tiler_clock_gate*]
puts "synth: $gate_count instances of tiler_clock_gate"

# Elaborate flat
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:check
opt -purge

# Keep register names
splitnets
yosys rename -wire -move-to-cell t:*DFF*
# A register named exactly like the output port that it drives makes the port's SPEF nodes
# (port:index) read as pins of that register, and those nets come out partly annotated: give such
# registers a _reg suffix
set port_names {}
foreach line [split [string trim [tee -q -s result.string select -list o:*]] "\n"] {
  lappend port_names [lindex [split $line /] end]
}
set renamed 0
foreach line [split [string trim [tee -q -s result.string select -list t:*DFF*]] "\n"] {
  set cell [string range $line [expr {[string first / $line] + 1}] end]
  if {[regexp {^(.*?)(\[[0-9]+\])?$} $cell -> stem index] && $stem in $port_names} {
    yosys cd $top
    yosys rename $cell ${stem}_reg$index
    yosys cd ..
    incr renamed
  }
}
puts "synth: $renamed registers renamed apart from the ports that they drive"

# Map latches and flops
techmap -map $platform_dir/yoSys/cells_latch_R.v
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# Map the critical adders for speed
# Flattening leaves generic gates with generated names, and many gates inside an adder drive nets
# with generated names too. Each pattern therefore takes the named nets' whole input cone of generic
# gates, which stops at the flops since no flop output port is followed. The area mapping after
# this one takes only the gates still generic.
# A unit synthesised on its own (make unit-timing) takes each pattern below its top instance, and
# may match none of them.
set unit_run [expr {$top ne "tiler"}]
set speed_selection {}
foreach pattern $speed_nets {
  if {$unit_run} {
    set pattern [join [lrange [split $pattern .] 1 end] .]
  }
  set selection [list w:$pattern %ci*:+\[A,B,C,D,S,Y\] t:\$_*_ %i]
  set count [lindex [tee -q -s result.string select -count {*}$selection] 0]
  puts "synth: $count generic gates in the cone of $pattern"
  if {$count == 0} {
    if {$unit_run} {
      continue
    }
    error "synth: no generic gate drives a net named $pattern"
  }
  lappend speed_selection {*}$selection
}
if {[llength $speed_selection] > 0} {
  puts "synth: [lindex [tee -q -s result.string select -count {*}$speed_selection] 0] generic gates mapped for speed"
  abc -script $speed_script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $synth_period_ps {*}$speed_selection
}

# Map the rest for area
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $synth_period_ps

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $abc_driver A Y
check -assert -mapped

# Check the clock gates
set icg_count [count_selected t:$clock_gate_cell]
puts "synth: $icg_count $clock_gate_cell cells for $gate_count clock gates"
if {$icg_count != $gate_count} {
  error "synth: expected exactly one $clock_gate_cell for each tiler_clock_gate, found $icg_count for $gate_count"
}

# Report
tee -q -o $report_dir/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -q -o $report_dir/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
