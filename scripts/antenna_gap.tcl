# Antenna gap session

# read the settings
set step $::env(GAP_STEP)
set out $::env(GAP_OUT)
if {$step ni {estimate margin route}} { error "antenna-gap: GAP_STEP is $step, not estimate, margin or route" }
set odb [expr {$step eq "route" ? $::env(GAP_ROUTE_ODB) : $::env(GAP_GRT_ODB)}]
foreach path [list $odb $out/nets.txt] {
    if {![file exists $path]} { error "antenna-gap: $path is missing" }
}
puts "antenna-gap: $step session on $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gcell [$block getGCellTileSize]

# find the flagged nets
set nets {}
set file [open $out/nets.txt]
while {[gets $file name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "antenna-gap: net $name is not in $odb" }
    lappend nets $net
}
close $file
if {[llength $nets] == 0} { error "antenna-gap: $out/nets.txt names no net" }
puts "antenna-gap: [llength $nets] flagged nets"

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# The estimate session checks the whole block from its guides, as the flow's repair does, then lists each flagged
# net's guides and terminals.
if {$step eq "estimate"} {
    check_antennas -verbose -report_file $out/grt_estimate.log

    set guides [open $out/guides.tsv w]
    puts $guides "net\tlayer\tlength\tjumper\tx0\ty0\tx1\ty1"
    set terms [open $out/terms.tsv w]
    puts $terms "net\tterm\tmaster\trole\tx\ty"
    foreach net $nets {
        set name [$net getName]
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getRoutingLevel] < [$block getMinRoutingLayer]} continue
            set box [$guide getBox]
            set span [expr {max([$box dx], [$box dy]) - $gcell}]
            puts $guides [join [list $name [$layer getName] [microns [expr {max(0, $span)}]] [$guide isJumper] \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                set role diode
            } elseif {[$iterm isOutputSignal]} {
                set role driver
            } else {
                set role sink
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            puts $terms [join [list $name "[$inst getName]/[[$iterm getMTerm] getName]" [$master getName] $role \
                [microns $x] [microns $y]] \t]
        }
    }
    close $guides
    close $terms
    puts "antenna-gap: estimate done"
    exit
}

# The margin session repeats the flow's repair with a margin on the same guides. It runs alone, because a repair
# after check_antennas in one session ends in a crash at exit.
if {$step eq "margin"} {
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    source $::env(GAP_LAYERS)
    set margin $::env(GAP_MARGIN)
    puts "antenna-gap: repair_antennas -ratio_margin $margin"
    repair_antennas -ratio_margin $margin -iterations 1
    puts "antenna-gap: margin done"
    exit
}

# The route session decodes each flagged net's wire into lengths by layer, and measures how much wire lies on a
# jumper's layer inside each jumper guide.
set wires [open $out/wires.tsv w]
puts $wires "net\tlayer\tlength\tvias"
set jumpers [open $out/jumpers.tsv w]
puts $jumpers "net\tlayer\tlength\tcovered"
set decoder [odb::dbWireDecoder]
foreach net $nets {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "antenna-gap: net $name has no wire in $odb" }
    set length [dict create]
    set vias [dict create]
    set segments {}
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set code [$decoder next]
        switch -- $code {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set last ""
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    dict incr length [$layer getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                    lappend segments [list [$layer getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                }
                set last $point
            }
            6 - 7 {
                set via [expr {$code == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                dict incr vias [$bottom getName]
                set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
            }
            12 break
        }
    }
    foreach layer_name [lsort -unique [concat [dict keys $length] [dict keys $vias]]] {
        set units [expr {[dict exists $length $layer_name] ? [dict get $length $layer_name] : 0}]
        set count [expr {[dict exists $vias $layer_name] ? [dict get $vias $layer_name] : 0}]
        puts $wires [join [list $name $layer_name [microns $units] $count] \t]
    }

    foreach guide [$net getGuides] {
        if {![$guide isJumper]} continue
        set jumper_layer [[$guide getLayer] getName]
        set box [$guide getBox]
        set covered 0
        foreach segment $segments {
            lassign $segment segment_layer x0 y0 x1 y1
            if {$segment_layer ne $jumper_layer} continue
            set left [expr {max($x0, [$box xMin])}]
            set right [expr {min($x1, [$box xMax])}]
            set bottom [expr {max($y0, [$box yMin])}]
            set top [expr {min($y1, [$box yMax])}]
            if {$right < $left || $top < $bottom} continue
            incr covered [expr {($right - $left) + ($top - $bottom)}]
        }
        set span [expr {max(0, max([$box dx], [$box dy]) - $gcell)}]
        puts $jumpers [join [list $name $jumper_layer [microns $span] [microns $covered]] \t]
    }
}
close $wires
close $jumpers
puts "antenna-gap: route done"
