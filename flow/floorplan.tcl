# Core and die from the synthesized area

# remove the buffer trees that ABC leaves, so that the area counts logic only
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# sum standard cells, scan growth and macros
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
set tie_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    # count every flip-flop at the size of its scan twin
    if {[regexp {^sg13g2_(dfrbpq?_[0-9])$} [$master getName] -> base]} {
        set twin [$db findMaster sg13g2_s$base]
        if {$twin eq "NULL"} {
            utl::error FLW 901 "no scan twin for [$master getName]"
        }
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
        incr flops
    }
    # count one tie cell for every load, as the tie fanout repair will leave them
    if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        set tie_growth [expr {$tie_growth + max($loads - 1, 0) * [master_area $master]}]
    }
}

# keep the outline fixed at RTL freeze, so that later cell growth raises the utilization
# The outline is the 2:1 core at 53% of the frozen netlist (runs/13).
set core_width $::env(DDM_CORE_WIDTH)
set core_height $::env(DDM_CORE_HEIGHT)
set utilization [expr {($cell_area + $scan_growth + $tie_growth + $macro_area) / ($core_width * $core_height)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: standard cells %.0f um2, %d flip-flops add %.0f um2 as scan cells, tie cells add %.0f um2" \
    $cell_area $flops $scan_growth $tie_growth]
puts [format "floorplan: macros %.0f um2, core %.2f x %.2f um at %.3f, die %.2f x %.2f um" \
    $macro_area $core_width $core_height $utilization $die_width $die_height]
