# Pins on the die edges

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# spread the pins of one edge evenly over the core's span, or the part of it given, on the layer's tracks
proc place_edge {edge layer names {span {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set vertical [expr {$edge in {north south}}]
    if {$vertical} {
        set low [$core xMin]
        set high [$core xMax]
        set pitch [lindex [$grid getGridPatternX 0] 2]
    } else {
        set low [$core yMin]
        set high [$core yMax]
        set pitch [lindex [$grid getGridPatternY 0] 2]
    }
    if {$span ne {}} {
        lassign $span low high
    }
    set count [llength $names]
    set step [expr {double($high - $low) / $count}]
    if {$step < 10 * $dbu} {
        utl::warn FLW 902 "$edge edge: $count pins at [expr {$step / $dbu}] um pitch"
    }
    set index 0
    foreach name $names {
        set along [expr {round(($low + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list [$die xMin] $along] }
            east  { set location [list [$die xMax] $along] }
            south { set location [list $along [$die yMin]] }
            north { set location [list $along [$die yMax]] }
        }
        set location [lmap value $location {expr {double($value) / $dbu}}]
        set size [expr {$vertical ? {0.2 0.8} : {0.8 0.2}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "pins: $count on the $edge edge ($layer), [format %.1f [expr {$step / $dbu}]] um apart"
}

# west: clocks, reset and input stream
set data_in [bus in_data 128]
place_edge west Metal3 [concat in_valid in_sof [lrange $data_in 0 63] clk rst_n [lrange $data_in 64 end]]

# east: target stream
set data_out [bus out_data 128]
place_edge east Metal3 [concat out_ready out_valid out_last $data_out]

# south: APB3 and interrupt
place_edge south Metal2 [concat psel penable pwrite [bus paddr 12] [bus pwdata 32] pclk presetn \
    [bus prdata 32] pready pslverr irq]

# north: scan and test, west of the spectra field, which stands against this edge
set spectra_width [[[ord::get_db] findMaster $::env(DDM_SPECTRA_MACRO)] getWidth]
set halo [expr {round($::env(DDM_HALO) * $dbu)}]
set field_west [expr {[$core xMax] - round($::env(DDM_EAST_STRIP) * $dbu) - 2 * $spectra_width - 4 * $halo}]
place_edge north Metal2 [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]] [list [$core xMin] $field_west]

# stop on any port left unplaced
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 903 "port [$bterm getName] has no place on an edge"
    }
}
