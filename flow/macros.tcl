# Spectra buffer and detection list placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set halo $::env(DDM_HALO)
set channel $::env(DDM_CHANNEL)
set east_strip $::env(DDM_EAST_STRIP)
set site 0.48
set row 3.78

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# find one macro by master and instance pattern
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# snap a lower-left corner onto the site and row grid of the core
proc place_on_grid {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set x [expr {$x0 + 0.48 * round(($x - $x0) / 0.48)}]
    set y [expr {$y0 + 3.78 * round(($y - $y0) / 3.78)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
    return [list $x $y]
}

proc keep_out {inst halo} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

set spectra $::env(DDM_SPECTRA_MACRO)
set detection $::env(DDM_DETECTION_MACRO)
set sample [find_macro $spectra "u_spectra_buffer/u_bank0_low/*"]
set width [um [[$sample getMaster] getWidth]]
set height [um [[$sample getMaster] getHeight]]
set list_inst [find_macro $detection "u_detection_list/*"]
set list_width [um [[$list_inst getMaster] getWidth]]
set list_height [um [[$list_inst getMaster] getHeight]]

# spectra field: two columns at the east, beside the east strip
set field_width [expr {2 * $width + 2 * $halo}]
set field_height [expr {4 * $height + 2 * $channel + 2 * $halo}]
set field_east [expr {[um [$core xMax]] - $east_strip}]
set west_column [expr {$field_east - $field_width}]
set east_column [expr {$west_column + $width + 2 * $halo}]

# put the field against the north edge, where the top row's backs face out and carry no pins,
# and leave the room south of it to the detection list, extraction and the APB logic
set list_gap [expr {2 * $halo + 20}]
set apb_room $::env(DDM_APB_ROOM)
set field_south [expr {[um [$core yMax]] - $field_height - $row}]
set lowest [expr {[um [$core yMin]] + $apb_room + $list_height + $list_gap}]
if {$field_south < $lowest} {
    utl::error FLW 912 "the spectra field ([format %.1f $field_height] um) and the detection list do not fit the core"
}

# rows from north to south: low bits of banks 0 and 2 face channel A from above,
# low bits of banks 1 and 3 from below; the high bits repeat that around channel B
set row_low_02 [expr {$field_south + 3 * $height + 2 * $channel + 2 * $halo}]
set row_low_13 [expr {$row_low_02 - $channel - $height}]
set row_high_02 [expr {$row_low_13 - 2 * $halo - $height}]
set row_high_13 [expr {$row_high_02 - $channel - $height}]
set places [dict create \
    0 [list $west_column $row_low_02 $row_high_02 R0] \
    1 [list $west_column $row_low_13 $row_high_13 MX] \
    2 [list $east_column $row_low_02 $row_high_02 R0] \
    3 [list $east_column $row_low_13 $row_high_13 MX]]
dict for {bank place} $places {
    lassign $place x low_y high_y orientation
    place_on_grid [find_macro $spectra "u_spectra_buffer/u_bank${bank}_low/*"] $x $low_y $orientation
    place_on_grid [find_macro $spectra "u_spectra_buffer/u_bank${bank}_high/*"] $x $high_y $orientation
}

# detection list: centred under the field, pins facing south
set list_x [expr {$west_column + ($field_width - $list_width) / 2}]
set list_y [expr {$field_south - $list_gap - $list_height}]
place_on_grid $list_inst $list_x $list_y R0

# keep cells off every macro's edge and off the gap where the macro backs meet
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        keep_out $inst $halo
    }
}
set back_south [[[find_macro $spectra "u_spectra_buffer/u_bank0_high/*"] getBBox] yMax]
set back_north [[[find_macro $spectra "u_spectra_buffer/u_bank1_low/*"] getBBox] yMin]
odb::dbBlockage_create $block \
    [expr {round($west_column * $dbu)}] $back_south \
    [expr {round(($west_column + $field_width) * $dbu)}] $back_north


# Keep the global placer out of the two pin channels and the band north of the field with soft
# blockages. Cells there reach the west region only across the field, whose macros leave no vertical
# track below Metal5, and global routing overflowed over the field. Legalization may still use these
# rows, so the read capture cells and repair buffers can sit in the channels.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setSoft
}

set margin [expr {round($halo * $dbu)}]
set field_x0 [expr {round($west_column * $dbu)}]
set field_x1 [expr {round(($west_column + $field_width) * $dbu)}]
foreach {south north} {u_bank1_low u_bank0_low u_bank1_high u_bank0_high} {
    soft_blockage $field_x0 [expr {[[[find_macro $spectra "u_spectra_buffer/$south/*"] getBBox] yMax] + $margin}] \
        $field_x1 [expr {[[[find_macro $spectra "u_spectra_buffer/$north/*"] getBBox] yMin] - $margin}]
}
set field_north [expr {[[[find_macro $spectra "u_spectra_buffer/u_bank0_low/*"] getBBox] yMax] + $margin}]
if {$field_north < [$core yMax]} {
    soft_blockage $field_x0 $field_north $field_x1 [$core yMax]
}
