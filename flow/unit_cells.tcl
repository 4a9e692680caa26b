# Cells per unit after synthesis

set results $::env(DDM_RESULTS)
read_db $results/1_synth.odb
set block [ord::get_db_block]

# count cells and area by top-level instance
set cells [dict create]
set buffers [dict create]
set area [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    set master [$inst getMaster]
    dict incr cells $unit
    dict incr buffers $unit [regexp {^sg13g2_buf_} [$master getName]]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] + $cell_area : $cell_area}]
}

# write the table
set report [open $::env(DDM_REPORTS)/synth_units.md w]
set total_cells 0
set total_buffers 0
set total_area 0.0
puts $report "| Unit | Cells | Of which buffers | Area (um2) |"
puts $report "|---|---:|---:|---:|"
foreach unit [lsort [dict keys $cells]] {
    set count [dict get $cells $unit]
    set unit_buffers [dict get $buffers $unit]
    set unit_area [dict get $area $unit]
    puts $report [format "| %s | %d | %d | %.0f |" $unit $count $unit_buffers $unit_area]
    incr total_cells $count
    incr total_buffers $unit_buffers
    set total_area [expr {$total_area + $unit_area}]
}
puts $report [format "| total | %d | %d | %.0f |" $total_cells $total_buffers $total_area]
close $report
puts [exec cat $::env(DDM_REPORTS)/synth_units.md]
