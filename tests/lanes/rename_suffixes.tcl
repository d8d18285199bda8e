# Rename wires that end in _gate or _gold, which equiv_make uses for its own wires
yosys -import
foreach line [split [string trim [tee -q -s result.string select -list w:*_gate w:*_gold]] "\n"] {
    if {$line eq ""} { continue }
    set slash [string first / $line]
    set module [string range $line 0 [expr {$slash - 1}]]
    set wire [string range $line [expr {$slash + 1}] end]
    yosys cd $module
    yosys rename $wire ${wire}_net
    yosys cd ..
}
