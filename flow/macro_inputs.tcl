# Drivers of the macro inputs

# Move each cell that drives only one macro input next to that pin, so that the wire to the macro is short.
# Left to the placer, drivers stood up to 0.6 mm from the detection list and gave 0.646 ns of slew at its
# A_DIN pins (runs/16). Detailed placement legalizes them outside the macros' keep-outs. Tie cells are left
# to flow/place_ties.tcl.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                incr loads
            }
        }
        if {$loads != 1 || [llength $drivers] != 1 || [llength [$net getBTerms]] > 0} continue
        set driver [[lindex $drivers 0] getInst]
        if {[[$driver getMaster] isBlock] || [$driver isFixed]} continue
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr outputs
            }
        }
        if {$outputs != 1} continue
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$driver getMaster] getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$driver getLocation] old_x old_y
        if {abs($old_x - $x) + abs($old_y - $y) < 20 * [$block getDefUnits]} continue
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr moved
    }
}
puts "macro_inputs: $moved drivers moved to the macro pins they drive"
