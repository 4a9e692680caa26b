# Cell density by square

read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set square [expr {round($::env(DENSITY_SQUARE) * $dbu)}]
set limit $::env(DENSITY_MAX)
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $square))}]
set rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $square))}]

# spread an area over the squares that a box overlaps
proc add_box {table_name box_x0 box_y0 box_x1 box_y1 {unit ""}} {
    upvar $table_name table
    upvar core core square square columns columns rows rows
    set x0 [$core xMin]
    set y0 [$core yMin]
    set first_column [expr {max(0, ($box_x0 - $x0) / $square)}]
    set last_column [expr {min($columns - 1, ($box_x1 - 1 - $x0) / $square)}]
    set first_row [expr {max(0, ($box_y0 - $y0) / $square)}]
    set last_row [expr {min($rows - 1, ($box_y1 - 1 - $y0) / $square)}]
    for {set c $first_column} {$c <= $last_column} {incr c} {
        set left [expr {max($box_x0, $x0 + $c * $square)}]
        set right [expr {min($box_x1, $x0 + ($c + 1) * $square)}]
        for {set r $first_row} {$r <= $last_row} {incr r} {
            set bottom [expr {max($box_y0, $y0 + $r * $square)}]
            set top [expr {min($box_y1, $y0 + ($r + 1) * $square)}]
            if {$right <= $left || $top <= $bottom} continue
            set area [expr {double($right - $left) * ($top - $bottom)}]
            set share $area
            if {[dict exists $table "$c,$r"]} {
                set area [expr {$area + [dict get $table "$c,$r"]}]
            }
            dict set table "$c,$r" $area
            if {$unit ne ""} {
                upvar units units
                if {[dict exists $units "$c,$r,$unit"]} {
                    set share [expr {$share + [dict get $units "$c,$r,$unit"]}]
                }
                dict set units "$c,$r,$unit" $share
            }
        }
    }
}

# count the rows' sites as room, and every placed cell but fillers and taps as use
set room [dict create]
set used [dict create]
set units [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    add_box room [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set unit [expr {[regexp {^(u_[a-z_]+)/} $name -> top] ? $top : "top"}]
    add_box used [$box xMin] [$box yMin] [$box xMax] [$box yMax] $unit
    incr cells
}
if {$cells == 0} {
    puts "density: FAIL no placed standard cells in $::env(DENSITY_ODB)"
    exit 1
}

# list the squares above the limit with their largest unit
set over 0
set worst 0.0
set worst_square ""
set lines {}
dict for {key area} $used {
    if {![dict exists $room $key] || [dict get $room $key] < 0.25 * $square * $square} continue
    set density [expr {$area / [dict get $room $key]}]
    if {$density > $worst} {
        set worst $density
        set worst_square $key
    }
    if {$density <= $limit} continue
    incr over
    lassign [split $key ,] c r
    set top_unit ""
    set top_area 0.0
    dict for {unit_key unit_area} $units {
        if {[string match "$c,$r,*" $unit_key] && $unit_area > $top_area} {
            set top_unit [lindex [split $unit_key ,] 2]
            set top_area $unit_area
        }
    }
    lappend lines [list $density [format "density: square x %4d-%4d y %4d-%4d um at %5.1f%%, mostly %s" \
        [expr {$c * $square / $dbu}] [expr {($c + 1) * $square / $dbu}] \
        [expr {$r * $square / $dbu}] [expr {($r + 1) * $square / $dbu}] [expr {100 * $density}] $top_unit]]
}
foreach line [lsort -real -decreasing -index 0 $lines] {
    puts [lindex $line 1]
}
puts [format "density: %d cells, %d squares of %g um, worst %.1f%% at square %s, %d above %.0f%%" \
    $cells [dict size $used] [expr {$square / $dbu}] [expr {100 * $worst}] $worst_square $over [expr {100 * $limit}]]
if {$over > 0} {
    puts "density: FAIL $over squares above [format %.0f [expr {100 * $limit}]]%"
    exit 1
}
puts "density: PASS"
