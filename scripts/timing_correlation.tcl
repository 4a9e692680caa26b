# Timing correlation session

# read the settings
set session $::env(CORR_SESSION)
set corner $::env(CORR_CORNER)
set platform $::env(CORR_PLATFORM)
set out $::env(CORR_OUT)
set spef $::env(CORR_SPEF)
set other_spef [expr {[info exists ::env(CORR_OTHER_SPEF)] && $::env(CORR_OTHER_SPEF) ne "" ? $::env(CORR_OTHER_SPEF) : $spef}]
file mkdir $out
if {$session ni {flow single}} { error "correlation: CORR_SESSION is $session, not flow or single" }
if {$corner ni {slow fast}} { error "correlation: CORR_CORNER is $corner, not slow or fast" }
foreach path [list $::env(CORR_ODB) $spef $other_spef $::env(CORR_SDC)] {
    if {![file exists $path]} { error "correlation: $path is missing" }
}
puts "correlation: $session session, $corner corner, $::env(CORR_ODB), [file tail $spef]"
if {$session eq "flow" && $other_spef ne $spef} { puts "correlation: other corner reads [file tail $other_spef]" }

# name the Liberty views of each corner
set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
proc liberty {platform which args} {
    lassign $which cells macros
    read_liberty {*}$args $platform/lib/$cells.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        read_liberty {*}$args $platform/lib/${macro}_$macros.lib
    }
}

# read the SPEF with the divider it declares
proc parasitics {spef args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}

# The flow session repeats flow/eco.tcl: both corners in one session, one SPEF on both unless CORR_OTHER_SPEF
# names the other corner's, the SDC read once after them.
# The single session keeps one corner, reads the SPEF again after the SDC and asks for on-chip variation, as
# 'signoff help timing' describes the sign-off timer.
if {$session eq "flow"} {
    read_db $::env(CORR_ODB)
    define_corners slow fast
    foreach name {slow fast} { liberty $platform [dict get $views $name] -corner $name }
    source $platform/setRC.tcl
    dict for {name file} [dict create $corner $spef [expr {$corner eq "slow" ? "fast" : "slow"}] $other_spef] {
        parasitics $file -corner $name
    }
    set ::clock_tree_built 1
    read_sdc $::env(CORR_SDC)
    set_propagated_clock [all_clocks]
    set scope [list -corner $corner]
} else {
    liberty $platform [dict get $views $corner]
    read_db $::env(CORR_ODB)
    parasitics $spef
    set ::clock_tree_built 1
    read_sdc $::env(CORR_SDC)
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    parasitics $spef
    set scope {}
}

# Set report units only now, because they are also the units in which the SDC's loads are read.
set_cmd_units -time ns -capacitance fF -resistance kohm

# count nets left without parasitics
sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
puts "correlation: [exec grep -m1 {Found} $out/annotation.rpt]"
# This OpenSTA knows no nets field (STA-0168), so each wire's delay stands on the row of the pin that it reaches.
set fields [list -fields {slew cap input_pins fanout} -digits 3 -format full_clock_expanded]

# write the constraints as the timer holds them
write_sdc -no_timestamp -digits 6 $out/effective.sdc

# report the worst paths of every group, both checks
puts [format "correlation: worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns" \
    [sta::worst_slack -max {*}$scope] [sta::worst_slack -min {*}$scope] [sta::total_negative_slack -max {*}$scope]]
report_checks {*}$scope -path_delay min_max -group_path_count 20 {*}$fields > $out/paths.rpt
puts "correlation: wrote $out/paths.rpt"

# write every endpoint's slack
set slacks [open $out/slacks.tsv w]
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$scope] {
        puts $slacks [join [list $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] [sta::get_full_name [$end pin]]] \t]
    }
}
close $slacks
puts "correlation: wrote $out/slacks.tsv"

# report the listed endpoints, one line each: max or min, then the pin
if {[info exists ::env(CORR_ENDPOINTS)] && $::env(CORR_ENDPOINTS) ne ""} {
    set listed [open $::env(CORR_ENDPOINTS)]
    set ends [dict create max {} min {}]
    foreach line [split [read $listed] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(max|min)\s+(\S+)$} [string trim $line] -> side name]} { error "correlation: cannot read endpoint line '$line'" }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "correlation: endpoint $name is not in the design" }
        dict lappend ends $side $pin
    }
    close $listed
    set report [open $out/endpoints.rpt w]
    close $report
    dict for {side pins} $ends {
        if {![llength $pins]} continue
        report_checks {*}$scope -path_delay $side -to $pins -group_path_count [llength $pins] {*}$fields >> $out/endpoints.rpt
    }
    puts "correlation: wrote $out/endpoints.rpt for [llength [dict get $ends max]] setup and [llength [dict get $ends min]] hold endpoints"
}
