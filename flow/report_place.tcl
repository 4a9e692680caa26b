# Placed timing at the slow corner

read_db $::env(DDM_ODB)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $masters} {
        lappend masters [[$inst getMaster] getName]
    }
}
read_liberty $::env(DDM_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $masters {
    read_liberty $::env(DDM_PLATFORM)/lib/${master}_slow_1p08V_125C.lib
}
read_sdc $::env(DDM_SDC)
source $::env(DDM_PLATFORM)/setRC.tcl
estimate_parasitics -placement

set report $::env(DDM_REPORT)
set out [open $report w]
puts $out "Placed timing, slow corner, $::env(DDM_SDC)"
puts $out [format "WNS %.3f ns, TNS %.2f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "hold WNS %.3f ns" [sta::worst_slack -min]]
close $out

# worst paths overall and through the named groups
proc section {report title args} {
    set out [open $report a]
    puts $out "\n== $title"
    close $out
    if {[catch {report_checks -path_delay max -format end {*}$args >> $report} message]} {
        set out [open $report a]
        puts $out "no path: $message"
        close $out
    }
    report_checks -path_delay max -fields {fanout cap slew} -digits 3 {*}$args >> $report
}

section $report "worst endpoints" -group_path_count 10
section $report "SRAM read to the capture registers" -from [get_pins -hierarchical */u_macro/A_DOUT*]
section $report "matcher selects" -through [get_pins -hierarchical u_matcher/*] -group_path_count 3
section $report "resolver loop" -from [get_cells -hierarchical u_resolver/*] -to [get_cells -hierarchical u_resolver/*] \
    -group_path_count 3
puts [exec head -3 $report]
