# Timing ECO on the routed block

set platform $::env(ECO_PLATFORM)
set work $::env(ECO_WORK)
file mkdir $work
set step $::env(ECO_STEP)
if {$step ni {extract repair plan route}} {
    utl::error FLW 942 "ECO_STEP is '$step', not extract, repair, plan or route"
}
read_db [expr {$step in {plan route} ? "$work/repaired.odb" : $::env(ECO_IN)}]
set block [ord::get_db_block]

# libraries, both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/${macro}_fast_1p32V_m55C.lib
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Time what sign-off times. Sign-off reads the same extraction with its capacitance scaled by 1.12 at the slow
# corner and by 0.88 at the fast one, which took the worst setup of one routed block from -1.373 ns here to
# -2.225 ns there (runs/19). The wire estimates of the nets that the repair rebuilds are scaled alike, by the hook
# that global routing reads, which sets its layers too. The repair margins it sets are left unused here.
set corner_scale {slow 1.12 fast 0.88}
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] grt_timing.tcl]

# write one copy of a SPEF for each corner with its capacitance unit scaled
proc write_corner_spefs {spef} {
    foreach {corner scale} $::corner_scale {
        set target [file rootname $spef]_$corner.spef
        exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $target
        set unit [exec grep -m 1 {^\*C_UNIT} $target]
        if {$unit ne "*C_UNIT $scale PF"} {
            utl::error FLW 941 "$target has '$unit', not a capacitance unit of $scale PF"
        }
    }
}

proc read_corner_spefs {spef} {
    foreach {corner scale} $::corner_scale {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

# extract the routed wires
define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $spef
    write_corner_spefs $spef
    read_corner_spefs $spef
}


proc report {label} {
    puts [format "eco: %s: setup %.3f ns (TNS %.3f, slow), hold %.3f ns (fast), hold %.3f ns (slow)" $label \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

# snapshot of every net's pins and every cell's place
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# The stage runs in three sessions, each of which saves its result, so that a later step can run again alone:
#   extract  the routed block as it stands, to before.spef and its corner copies
#   repair   timing and antenna repair on the extraction, then the wires of every changed net are dropped
#            (repaired.odb)
#   plan     with ECO_PLAN, a global route of the whole block without wires, whose guides for the nets without
#            wires go to planned.guide with every other net's own guides
#   route    guides for the nets without wires, detailed routing, bounded antenna rounds, fill (ECO_OUT), then
#            extraction and the timing after

# Extract in a session of its own that writes no database, because extraction drops the router's patches
# (Min_Area) from the wires it reads.
if {$step eq "extract"} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $work/before.spef
    write_corner_spefs $work/before.spef
    puts "eco: wrote $work/before.spef and its corner copies"
    exit 0
}

proc read_constraints {} {
    # Read the constraints after the parasitics, because the port budgets take their reference register from the
    # clock arrivals seen when the SDC is read.
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
}

# count the nets that have pins to join and no wires
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

# routed length of a net's wire, in um
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set total 0
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set segment [odb::dbWirePathShape_shape_get $shape]
            if {[$segment isVia]} continue
            set box [$segment getBox]
            incr total [expr {abs([$box dx] - [$box dy])}]
        }
    }
    return [expr {$total / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# guide length of a net, in um; each guide box is one gcell wide
proc guide_length {net} {
    set total 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr total [expr {abs([$box dx] - [$box dy])}]
    }
    return [expr {$total / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Compare the rebuilt nets with the lengths their wires had before the repair, so that the record can tell a
# detour of the global route from one of the detailed route. The route of a1a1d88 rebuilt 226 nets at more than
# one and a half times their capacitance (runs/22).
proc compare_lengths {label measure} {
    set path $::work/dropped_lengths.txt
    if {![file readable $path]} {
        utl::error FLW 943 "$path is missing"
    }
    set handle [open $path]
    set before 0.0
    set after 0.0
    set nets 0
    set longer 0
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} continue
        if {[llength $line] != 2} {
            utl::error FLW 944 "$path: unparsed line '$line'"
        }
        lassign $line name length
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || $length <= 0} continue
        set now [$measure $net]
        set before [expr {$before + $length}]
        set after [expr {$after + $now}]
        incr nets
        if {$now > 1.5 * $length} { incr longer }
    }
    close $handle
    puts [format "eco: %s: %d rebuilt nets, %.0f um before, %.0f um now (%.2fx), %d of them over 1.5x" \
        $label $nets $before $after [expr {$nets ? $after / $before : 0}] $longer]
}

if {$step eq "repair"} {
    # The nets that the repair rebuilds have no extraction. Placement estimates with the scaled layer RC stand for
    # them, and the extraction replaces the estimates of every other net.
    estimate_parasitics -placement
    read_corner_spefs $work/before.spef
    read_constraints
    report before
    report_checks -path_delay max -corner slow -group_path_count 5 -format end > $work/before_setup.txt
    report_checks -path_delay min -corner fast -group_path_count 20 -format end > $work/before_hold.txt

    remove_fillers
    file delete $work/dropped_lengths.txt $work/planned.guide
    set needs_eco [expr {[sta::worst_slack -max -corner slow] < $::env(ECO_SETUP_MARGIN) ||
                         [sta::worst_slack -min -corner fast] < $::env(ECO_HOLD_MARGIN)}]
    if {!$needs_eco} {
        puts "eco: timing met with margin, no timing repair"
    } elseif {!$::env(ECO_REPAIR)} {
        puts "eco: timing misses are left for sign-off, because repair is off (ECO_REPAIR=0)"
    } else {
        lassign [snapshot] cells_before nets_before

        # repair slew, capacitance and fanout, then setup, then hold
        repair_design -verbose
        # Keep the route's buffers. On the route of a1a1d88, removing 16 of them merged loads into resolver nets of up
        # to 27 pins and 960 um, which the rerouted block drove at 0.9 pF (runs/22).
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
        detailed_placement
        check_placement
        report "after repair, estimated"

        # Diodes for the antenna misses of the routed wires, so that one detailed route joins them with the
        # repaired nets. The route's own antenna round leaves some 50 to 60 nets (runs/20).
        source $::env(ECO_LAYERS)
        repair_antennas -iterations 1
        check_placement

        # Drop the wires of every net whose pins changed or moved, so that the routers join them again.
        lassign [snapshot] cells_after nets_after
        set moved {}
        dict for {name place} $cells_after {
            if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} { lappend moved $name }
        }
        set touched {}
        foreach name $moved {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
            }
        }
        dict for {name pins} $nets_after {
            if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
        }
        set destroyed 0
        set lengths [open $work/dropped_lengths.txt w]
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                puts $lengths [list $name [wire_length $net]]
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        close $lengths
        puts "eco: [llength $moved] cells new, moved or resized, [dict size $touched] nets touched, $destroyed wires removed"
    }
    write_db $work/repaired.odb
    puts "eco: wrote $work/repaired.odb, [unrouted_nets] nets without wires"
    exit 0
}

# Plan the nets without wires by a global route of the whole block, in a session that saves no database. With the
# other nets' wires in place, the global router charges them as blockages and sends the rebuilt nets around them:
# on the route of 15ed508 their guides came out 1.44 times their old wires (runs/23). Without any wires, every net is
# ordinary demand, as in the main global route, and the other nets keep their own guides.
if {$step eq "plan"} {
    source $::env(ECO_LAYERS)
    set kept {}
    set planned 0
    set unguided 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr planned
            continue
        }
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        if {$boxes eq ""} { incr unguided }
        lappend kept [$net getName] $boxes
    }
    if {$planned == 0} {
        puts "eco: no nets without wires, nothing to plan"
        exit 0
    }
    puts "eco: planning $planned nets without wires, keeping the guides of [expr {[llength $kept] / 2}] nets ($unguided without guides)"
    foreach {name boxes} $kept {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $work/congestion_plan.rpt -verbose
    compare_lengths "planned global route" guide_length

    set handle [open $work/planned.guide w]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getTermCount] < 2} continue
        if {[dict exists $kept [$net getName]]} continue
        puts $handle "[$net getName]\n("
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $handle ")"
    }
    foreach {name boxes} $kept {
        puts $handle "$name\n("
        if {$boxes ne ""} { puts $handle [join $boxes "\n"] }
        puts $handle ")"
    }
    close $handle
    puts "eco: wrote $work/planned.guide"
    exit 0
}

# route: guides for the nets without wires, then detailed routing of the whole block
source $::env(ECO_LAYERS)
set unrouted [unrouted_nets]
puts "eco: $unrouted nets without wires"
if {$unrouted > 0} {
    # Without a plan, a global route of a block with detailed routes routes only the nets without wires, in seconds,
    # and charges the other nets' wires as blockages. The incremental mode instead ran for hours on such a block and
    # once stopped in its maze router (GRT-0183). The route may end with overflow, because the detailed router reads
    # the other nets' real wires.
    if {$::env(ECO_PLAN)} {
        read_guides $work/planned.guide
    } else {
        global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $work/congestion_eco.rpt -verbose
    }
    compare_lengths "global route" guide_length
}
detailed_route -output_drc $work/eco_drc.rpt -output_maze $work/maze.log -verbose 1 \
    -droute_end_iter $::env(ECO_DRT_PASSES)
if {$unrouted > 0} {
    compare_lengths "detailed route" wire_length
}
write_db $work/routed.odb

# Repair the antenna misses of the new routes, and route again with a bound of its own, for up to
# ECO_ANTENNA_ROUNDS rounds. One round left 11 nets on the route of a1a1d88 (runs/22), and each round starts from a
# clean route, so it ends in a few passes. The repair must allow the global route's congestion too, or the detailed
# router refuses the guides (DRT-0352). A round ends the loop when it puts in no diode: the installed
# repair_antennas returns the diodes put in since the session started, not in the call (runs/27), so the loop counts
# the block's antenna cells instead.
proc antenna_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { incr count }
    }
    return $count
}
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set diodes [antenna_cells]
    repair_antennas -iterations 1 -allow_congestion
    set added [expr {[antenna_cells] - $diodes}]
    puts "eco: antenna round $round: $added diodes"
    if {$added == 0} break
    detailed_route -output_drc $work/eco_antenna_drc_$round.rpt -output_maze $work/maze_antenna_$round.log -verbose 1 \
        -droute_end_iter $::env(ECO_ANTENNA_PASSES)
}
check_antennas -report_file $work/eco_antennas.log
filler_placement $::env(ECO_FILL_CELLS)
global_connect

write_db $::env(ECO_OUT)

# Judge the patched block on fresh extraction with the constraints read after it.
extract $work/after.spef
read_constraints
report after
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $work/after_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $work/after_hold.txt
