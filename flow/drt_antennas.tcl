# Antenna round after detailed routing

# keep the main route, so that the round can run again from it
write_db $::env(RESULTS_DIR)/5_2_route_main.odb
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_main.log

# Repair once, then route with a bound of its own. The flow's round reran every pass of the main route and took
# over three hours from 36,211 violations (runs/17), while most of the work is near the new diodes.
if {[repair_antennas -iterations 1]} {
    set round_args {}
    foreach {name value} [lrange $::all_args 0 3] {
        lappend round_args $name [string map {5_route_drc.rpt 5_route_drc_antenna.rpt maze.log maze_antenna.log} $value]
    }
    set skip 0
    foreach arg [lrange $::all_args 4 end] {
        if {$skip} {
            set skip 0
            continue
        }
        if {$arg eq "-droute_end_iter"} {
            set skip 1
            continue
        }
        lappend round_args $arg
    }
    log_cmd detailed_route {*}$round_args -droute_end_iter $::env(DDM_ANTENNA_PASSES)
}
