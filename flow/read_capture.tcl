# Read select and capture registers

# Move each read capture register and its select to the middle of the four macro pins that feed it.
# Left to the placer, they drift west towards extraction's loads, and the 6.4 ns macro read leaves
# no time for the wire back. Detailed placement legalizes them where they land.
proc read_cone {inst} {
    set cone [list $inst]
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    set pins {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock]} {
                    lappend pins $driver
                    continue
                }
                if {[$master isSequential] || [dict exists $seen [$source getName]]} continue
                dict set seen [$source getName] 1
                lappend cone $source
                lappend queue $source
            }
        }
    }
    return [list $cone $pins]
}

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_spectra_buffer/rd_data\\?\[\d+\\?\]} [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    lassign [read_cone $inst] cone pins
    if {[llength $pins] != 4} {
        utl::error FLW 931 "[$inst getName] is fed by [llength $pins] macro pins, not four"
    }
    set x 0
    set y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / 4}]
    set y [expr {$y / 4}]
    foreach member $cone {
        $member setLocation [expr {$x - [[$member getMaster] getWidth] / 2}] $y
        $member setPlacementStatus PLACED
        incr moved
    }
}
puts "read_capture: $moved select and capture cells moved between their macro pins"
