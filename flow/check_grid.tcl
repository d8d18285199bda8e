# Tiler power grid check
source [file join [file dirname [info script]] config.tcl]

set db_file $::env(TILER_CHECK_DB)
set report_dir [file dirname $db_file]/reports
file mkdir $report_dir
set_thread_count $::env(TILER_THREADS)
puts "check: reading $db_file"
read_db $db_file
set start [clock seconds]

# Check each net for floating shapes and for instances that the grid does not reach, macros included
set failures 0
foreach net {VDD VSS} {
  set errors $report_dir/check_grid_$net.txt
  file delete $errors
  if {[catch {check_power_grid -net $net -error_file $errors} message]} {
    puts "check: FAIL $net, check_power_grid stopped: $message"
    incr failures
  } elseif {[file exists $errors] && [file size $errors] > 0} {
    puts "check: FAIL $net has faults, see $errors"
    incr failures
  } else {
    puts "check: ok   $net reaches every instance, checked at [expr {[clock seconds] - $start}] s"
  }
}

if {$failures} {
  puts "check: FAIL, $failures nets"
  exit 1
}
puts "check: PASS, power grid connected"
