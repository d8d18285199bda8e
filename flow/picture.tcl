# Placement map

read_db $::env(TILER_PICTURE_DB)
set block [ord::get_db_block]
set units [open $::env(TILER_PICTURE_BOXES) w]

# Write the die and every instance box in microns
set die [$block getDieArea]
puts $units "die,die,[ord::dbu_to_microns [$die xMin]],[ord::dbu_to_microns [$die yMin]],[ord::dbu_to_microns [$die xMax]],[ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $units "[$inst getName],$kind,[ord::dbu_to_microns [$box xMin]],[ord::dbu_to_microns [$box yMin]],[ord::dbu_to_microns [$box xMax]],[ord::dbu_to_microns [$box yMax]]"
}
close $units
puts "picture: wrote [llength [$block getInsts]] boxes"
