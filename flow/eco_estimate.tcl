# The ECO with the wire estimates of the nets that it rebuilds scaled to what detailed routing builds
#
# flow/eco.tcl times every routed net on its extraction and the nets that its repair rebuilds on placement estimates,
# with the capacitance on sign-off's corner scale. On the ECO's own route of 15ed508 those estimates read below the
# extraction of the same nets: the worst path after the second round was estimated at +0.926 ns and extracted at
# -0.306 ns, with every net on it 1.25 to 1.35 times its estimate, and each round's repair that ended at +0.101 ns on
# its estimates read -0.426 and -0.306 ns once routed (runs/24). Over 1,005 nets of that route estimated above 50 fF,
# the extracted wire capacitance was 1.20 times the estimate at the median and 1.39 at the 90th percentile. This
# wrapper scales the estimates' capacitance by ECO_ESTIMATE_SCALE on top of the corner scale and then runs
# flow/eco.tcl; the extraction of the routed nets is read as before, and wire resistance is not scaled. Only the
# repair step estimates wires.

source [file join [file dirname [info script]] scale_rc.tcl]

if {![info exists ::env(ECO_ESTIMATE_SCALE)] || ![string is double -strict $::env(ECO_ESTIMATE_SCALE)] ||
    $::env(ECO_ESTIMATE_SCALE) < 1.0} {
    utl::error FLW 945 "ECO_ESTIMATE_SCALE must be a number of at least 1.0"
}

# The filler cells go before the estimates. The first round writes its database with the fillers joined to the
# supply nets (global_connect), and removing them after the estimates leaves the estimator with invalid supply nets,
# at which repair_design stops (EST-0104, runs/24); eco.tcl's own remove_fillers then finds none.
rename estimate_parasitics ddm_estimate_parasitics_unscaled
proc estimate_parasitics {args} {
    remove_fillers
    set scale $::env(ECO_ESTIMATE_SCALE)
    ddm_scale_rc $::env(ECO_PLATFORM)/setRC.tcl [list slow [expr {1.12 * $scale}] fast [expr {0.88 * $scale}]]
    puts "eco: wire estimates at $scale times sign-off's corner scale"
    ddm_estimate_parasitics_unscaled {*}$args
}

source [file join [file dirname [info script]] eco.tcl]
