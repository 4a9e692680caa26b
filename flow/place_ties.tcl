# Tie cells at the macro pins

# Move each tie cell that holds only macro pins next to the first of them. The SRAMs have about
# 200 tied pins each (bit mask and BIST inputs), and the global placer, kept out of the pin
# channels, had put their ties south of the field, so every tie crossed a macro row upright.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
    set target ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            if {![[[$load getInst] getMaster] isBlock]} {
                set target ""
                break
            }
            if {$target eq ""} {
                set target [$load getBBox]
            }
        }
    }
    if {$target eq ""} continue
    $inst setLocation [expr {([$target xMin] + [$target xMax]) / 2}] [expr {([$target yMin] + [$target yMax]) / 2}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "place_ties: $moved tie cells moved to their macro pins"
