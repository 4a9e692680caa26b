# Scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# follow a clock pin back through clock gates and buffers to the port that drives it
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    utl::error FLW 941 "no clock port found behind [[$iterm getInst] getName]"
}

# order the flip-flops of each domain along a serpentine of 40 um bands
set band [expr {40 * $dbu}]
set keyed [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $keyed $root]} {
        utl::error FLW 942 "[$inst getName] is clocked by $root"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set position [expr {$row % 2 ? -$x : $x}]
    dict lappend keyed $root [list $row $position $inst]
}
set order {}
foreach root {pclk clk} {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $keyed $root]]] {
        lappend order [list [lindex $entry 2] $root]
    }
}

# cut the order into chains of equal length
set chains $::env(DDM_SCAN_CHAINS)
set total [llength $order]
set scan_enable [$block findNet scan_en]
set tie_high NULL
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $order $first $last]

    # Keep the chain's end off a synchronizer's first stage, whose Q would then also reach a port.
    set end [lindex $members end 0]
    if {[string match *stage1* [$end getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    if {[string match *stage1* [[lindex $members end 0] getName]]} {
        utl::error FLW 944 "chain $chain ends on two synchronizer first stages"
    }

    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_root ""
    foreach member $members {
        lassign $member inst root

        # Hold the data with a lockup latch where the chain changes clock, open while the launching clock is low.
        if {$previous_root ne "" && $root ne $previous_root} {
            if {$tie_high eq "NULL"} {
                set tie_cell [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
                set tie_high [odb::dbNet_create $block scan_lockup_high]
                [$tie_cell findITerm L_HI] connect $tie_high
                $tie_cell setLocation {*}[$inst getLocation]
                $tie_cell setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$latches]
            set latch_net [odb::dbNet_create $block scan_lockup_q_$latches]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_high
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            set previous_net $latch_net
            incr latches
        }

        [$inst findITerm SCD] connect $previous_net
        [$inst findITerm SCE] connect $scan_enable
        set previous_net [[$inst findITerm Q] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm Q] connect $previous_net
        }
        set previous_inst $inst
        set previous_root $root
    }

    # drive the scan output from the chain's last Q in place of the RTL's tie
    set out [$block findBTerm "scan_out\[$chain\]"]
    $out disconnect
    $out connect $previous_net
    utl::info FLW 943 "chain $chain: [llength $members] flip-flops, ends on [$previous_inst getName]"
}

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

# report the chains
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $report "$total scan flip-flops in $chains chains, $latches lockup latches"
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $report "chain $chain: [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}] flip-flops"
}
close $report
puts "scan: $chains chains stitched by location, $latches lockup latches, $removed idle tie cells removed"
