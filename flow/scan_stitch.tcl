# Scan chains

source [file join [file dirname [info script]] dft_config.tcl]
execute_dft_plan

set block [ord::get_db_block]

# count the flip-flops of a chain
proc chain_length {chain} {
    set length 0
    foreach partition [$chain getScanPartitions] {
        foreach list [$partition getScanLists] {
            incr length [llength [$list getScanInsts]]
        }
    }
    return $length
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A chain must not end on a synchronizer's first stage, because its Q would then reach a port as well as
# the second stage. Swap such a stage with the flip-flop ahead of it in the chain.
proc release_chain_end {bterm} {
    set last [driver [$bterm getNet]]
    set previous [driver [[$last findITerm SCD] getNet]]
    if {$previous eq "NULL" || [[$previous getMaster] findMTerm SCD] eq "NULL"} {
        utl::error FLW 921 "[$bterm getName] ends on [$last getName] with no flip-flop ahead of it"
    }
    set head [[$previous findITerm SCD] getNet]
    set last_net [[$last findITerm Q] getNet]
    set previous_net [[$previous findITerm Q] getNet]
    [$previous findITerm SCD] disconnect
    [$last findITerm SCD] disconnect
    [$last findITerm SCD] connect $head
    [$previous findITerm SCD] connect $last_net
    $bterm disconnect
    $bterm connect $previous_net
    utl::info FLW 922 "[$bterm getName]: chain end moved from [$last getName] to [$previous getName]"
}

foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    while {[string match *stage1* [[driver [$bterm getNet]] getName]]} {
        release_chain_end $bterm
    }
}

# report the chains
set index 0
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
foreach chain [[$block getDft] getScanChains] {
    puts $report "chain $index: [chain_length $chain] flip-flops"
    incr index
}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        puts $report "[$bterm getName] driven by [[driver [$bterm getNet]] getName]"
    }
}
close $report
puts "scan: [exec cat $::env(REPORTS_DIR)/3_scan_chains.txt]"

# remove the tie cells that held the scan outputs low in the RTL and now drive nothing
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: $index chains stitched, $removed idle tie cells removed"
