# Tiler scan flop swap
source [file join [file dirname [info script]] common.tcl]

read_db $out_dir/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by its scan twin under the same name. Tie SI to the flop's own QN until
# the chains are stitched, because a tie cell for each flop adds thousands of cells that stitching removes.
set twins [dict create {*}$scan_cells]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "scan: $name has nothing on $pin"
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Drive every clock gate's test enable from scan_en
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    puts "scan: [$inst getName] had SE on [[$test_enable getNet] getName], now on scan_en"
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
  }
}
connect_supplies

# List the flops left without scan
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain "[$inst getName] [$master getName]"
  }
}
set handle [open $report_dir/scan.txt w]
puts $handle "scan_flops $swapped"
puts $handle "clock_gates $gates"
puts $handle "clock_gates_rewired $rewired"
puts $handle "plain_flops [llength $plain]"
foreach line $plain {
  puts $handle "plain $line"
}
close $handle
puts "scan: $swapped flops swapped, $gates clock gates on scan_en ($rewired rewired), [llength $plain] flops without scan"
write_stage $out_dir/4_scan.odb
