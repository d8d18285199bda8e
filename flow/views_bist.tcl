# Tiler memory BIST view
source [file join [file dirname [info script]] config.tcl]

set top $::env(TILER_TOP)
set out_dir $::env(TILER_BUILD)
set view_dir $out_dir/views
set db_file $out_dir/final.odb
set interface_doc doc/interface.rst
foreach file [list $db_file $interface_doc] {
  if {![file exists $file]} {
    error "views: $file does not exist"
  }
}
file mkdir $view_dir

# Take each group's memory name, macro count and words from the interface document's table
set handle [open $interface_doc]
set doc_lines [split [read $handle] "\n"]
close $handle
set start [lsearch -exact $doc_lines "Memory BIST"]
if {$start < 0 || ![regexp {^-+$} [lindex $doc_lines $start+1]]} {
  error "views: $interface_doc has no Memory BIST section"
}
set documented {}
foreach line [lrange $doc_lines $start+2 end] next [lrange $doc_lines $start+3 end] {
  if {[regexp {^[-=~]{3,}$} $next]} break
  if {[regexp {^(\d+)\s+(\S.*?\S)\s{2,}(\d+)\s+([\d,]+)\s*$} $line -> group memory macros words]} {
    dict set documented $group [dict create memory $memory macros $macros words [string map {, {}} $words]]
  }
}

puts "views: reading $db_file"
read_db $db_file
set block [ord::get_db_block]

# Walk back from a net through logic and register data pins to the macros whose read data it checks
proc macros_behind {net} {
  set macros {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      set data [$inst findITerm D]
      if {$data ne "NULL"} {
        lappend pending [$data getNet]
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $macros
}

# Trace each group from its pass register in u_bist, which holds the fail flags of exactly its
# macros. The pins' own registers are cleared from every group's synchronised result, so a trace
# from the bist_pass port would reach every macro.
proc pass_register {block group} {
  foreach name [list "u_testctl.gen_result\\\[$group\\\].u_pass_sync.d" "u_testctl.gen_result\[$group\].u_pass_sync.d"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "views: no pass register u_testctl.gen_result\[$group\].u_pass_sync.d for BIST group $group"
}
set group_count 0
while {[$block findBTerm "bist_pass\[$group_count\]"] ne "NULL"} {
  incr group_count
}
if {$group_count != [dict size $documented]} {
  error "views: $top has $group_count bist_pass ports, and $interface_doc gives [dict size $documented] groups"
}
set groups {}
set group_of [dict create]
for {set group 0} {$group < $group_count} {incr group} {
  set register [pass_register $block $group]
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [macros_behind [[$register findITerm D] getNet]]]
  set cells [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]]
  if {[llength $cells] != 1} {
    error "views: BIST group $group holds the macro cells $cells, not one kind"
  }
  if {![regexp {_(\d+)x(\d+)$} [lindex $cells 0] -> words bits]} {
    error "views: no words x bits in the macro cell name [lindex $cells 0]"
  }
  foreach macro $macros {
    if {[dict exists $group_of [$macro getName]]} {
      error "views: [$macro getName] is in BIST groups [dict get $group_of [$macro getName]] and $group"
    }
    dict set group_of [$macro getName] $group
  }
  set expected [dict get $documented $group]
  if {[llength $macros] != [dict get $expected macros] || $words != [dict get $expected words]} {
    error "views: BIST group $group has [llength $macros] macros of $words words in the layout,\
      $interface_doc gives [dict get $expected macros] of [dict get $expected words]"
  }
  puts "views: BIST group $group, [dict get $expected memory], [llength $macros] x [lindex $cells 0]"
  lappend groups [dict create index $group memory [dict get $expected memory] cell [lindex $cells 0] \
    words $words bits $bits macros [lmap macro $macros {string map {\\ {}} [$macro getName]}]]
}

# Require every macro in a group
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $group_of [$inst getName]]} {
    error "views: macro [$inst getName] is in no BIST group"
  }
}

# Write the view
proc quoted {text} {
  return "\"[string map {\" \\\"} $text]\""
}
set group_entries {}
foreach group $groups {
  set index [dict get $group index]
  lappend group_entries [join [list \
    "    \{" \
    "      \"group\": $index," \
    "      \"memory\": [quoted [dict get $group memory]]," \
    "      \"select\": \"bist_select\[$index\]\"," \
    "      \"done\": \"bist_done\[$index\]\"," \
    "      \"pass\": \"bist_pass\[$index\]\"," \
    "      \"cell\": \"[dict get $group cell]\"," \
    "      \"words\": [dict get $group words]," \
    "      \"bits\": [dict get $group bits]," \
    "      \"march_clk_cycles\": [expr {([dict get $group index] == 1 ? 20 : 10) * [dict get $group words]}]," \
    "      \"macros\": \[" \
    [join [lmap name [dict get $group macros] {string cat "        " [quoted $name]}] ",\n"] \
    "      \]" \
    "    \}"] "\n"]
}
set handshake {
  {bist_start "test_clk" "Rising edge starts a run and clears bist_done and bist_pass at the first test_clk edge that sees it. It passes a two-flop synchroniser into clk, and the run starts on its synchronised rising edge."}
  {bist_select "test_clk" "One bit for each group. Set it before bist_start rises and hold it while bist_start is high, because it is sampled four clk cycles after the synchronised start edge."}
  {bist_done "test_clk" "Bit g rises once group g has finished and bist_pass[g] has settled, and holds until the next start. A group that was not selected reports done low."}
  {bist_pass "test_clk" "Bit g is high when group g found no mismatch. Read it once bist_done[g] is high."}
  {test_rst_n "test_clk" "Clears bist_done and bist_pass while asserted. The run and its results in the clk domain are kept. bist_pass reappears three test_clk cycles after the reset ends, and bist_done five."}
  {rst_n "clk" "Abandons a run in progress and clears its results in the clk domain, so bist_done falls after its synchronisers. If bist_start is still high when the reset ends, its synchronised rising edge starts a new run."}
}
set handshake_entries [lmap entry $handshake {
  lassign $entry port clock rule
  format {    {"port": %s, "clock": %s, "rule": %s}} [quoted $port] [quoted $clock] [quoted $rule]
}]
set view_file $view_dir/${top}_bist.json
set handle [open $view_file w]
puts $handle "\{\"source\": \"groups traced on [file tail $db_file] by flow/views_bist.tcl, from each group's pass register back through the fail flags to the macros, and checked against the Memory BIST table of $interface_doc; handshake from rtl/tiler_testctl.sv, rtl/tiler_bist.sv and $interface_doc\","
puts $handle " \"design\": \"$top\","
puts $handle " \"algorithm\": \"March C-, 10 operations per word, every selected group at once, at speed on clk; group 1 then tests the write mask of its macros, 10 more operations per word\","
puts $handle " \"march_clk_cycles\": \"10 x words for each group (20 x words for group 1), and the longest selected group sets the run\","
puts $handle " \"conditions\": \"Start only between passes, with no packet or vertex in flight. prim_ready and vtx_ready stay low during the run and while the tag and tail macros are swept to empty after it (2,048 clk cycles). The vertex cache contents are lost.\","
puts $handle " \"handshake\": \["
puts $handle [join $handshake_entries ",\n"]
puts $handle " \],"
puts $handle " \"groups\": \["
puts $handle [join $group_entries ",\n"]
puts $handle " \]\}"
close $handle
puts "views: wrote $view_file"
