# Tiler supply feed points
source [file join [file dirname [info script]] config.tcl]

read_db $::env(TILER_BUILD)/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bump_pitch 50.0

# Take the M9 strap nearest each point of a 50 um bump grid
set lines {}
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  if {![llength $centres]} {
    error "power sources: no M9 straps on $net"
  }
  set points {}
  for {set y [expr {[$core yMin] / double($dbu) + $bump_pitch / 2}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {[$core xMin] / double($dbu) + $bump_pitch / 2}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
      set nearest [lindex $centres 0]
      foreach centre $centres {
        if {abs($centre - $x) < abs($nearest - $x)} {
          set nearest $centre
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "power sources: [llength $points] points on $net"
}
set handle [open $::env(TILER_BUILD)/reports/power_sources.toml w]
puts $handle [join $lines "\n"]
close $handle
