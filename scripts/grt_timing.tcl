# Timing of the global route on sign-off's corner scale

proc fail {message} {
    puts "report-grt: FAIL $message"
    exit 1
}

foreach name {GRT_ODB GRT_CORNER GRT_PLATFORM GRT_SDC GRT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(GRT_CORNER)
file mkdir $::env(GRT_OUT)
set platform $::env(GRT_PLATFORM)
set scales {slow 1.12 fast 0.88}
if {![dict exists $scales $corner]} {
    fail "corner '$corner' is neither slow nor fast"
}
if {![file readable $::env(GRT_ODB)]} {
    fail "$::env(GRT_ODB) is missing"
}

# read one corner per session
read_db $::env(GRT_ODB)
set libs [dict create slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libs $corner] cells macros
read_liberty $platform/lib/$cells.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_$macros.lib
}

# scale the flow's capacitance as sign-off scales its extraction
set scale [dict get $scales $corner]
source [file join [file dirname [info script]] .. flow scale_rc.tcl]
ddm_scale_rc $platform/setRC.tcl [list "" $scale]

# estimate from the guides, then read the constraints
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] .. flow grt_layers.tcl]
if {![grt::have_routes]} {
    fail "$::env(GRT_ODB) has no global routes"
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(GRT_SDC)
set_propagated_clock [all_clocks]

# report
proc violators {check} {
    set path [file join $::env(GRT_OUT) ${::corner}_$check.txt]
    report_check_types -$check -violators > $path
    set handle [open $path]
    set count [regexp -all -line {\(VIOLATED\)$} [read $handle]]
    close $handle
    return $count
}
set slew [violators max_slew]
set capacitance [violators max_capacitance]
puts [format "report-grt: %s, %s corner (capacitance x%.2f): setup %.3f ns (TNS %.3f), hold %.3f ns, %d slew and %d capacitance violators" \
    [file tail $::env(GRT_ODB)] $corner $scale [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    $slew $capacitance]
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
