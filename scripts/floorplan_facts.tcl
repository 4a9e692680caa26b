# Floorplan facts for check_floorplan

package require json::write

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc box {rect} {
    return [json::write array [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[1-3]_1)$} [[$inst getMaster] getName]]
}

# follow a net through buffers to the scan-data pins it reaches
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_dllrq_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            set out [[$inst findITerm Q] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out]
            }
        } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out]
            }
        }
    }
    return $found
}

# follow a net through buffers to the output ports it reaches
proc port_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [$iterm isInputSignal]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[port_loads $out]
            }
        }
    }
    return $found
}

proc design_facts {odb} {
    read_db $odb
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area $master]}]
            lappend macros [json::write object \
                name [json::write string [$inst getName]] \
                master [json::write string [$master getName]] \
                orient [json::write string [$inst getOrient]] \
                status [json::write string [$inst getPlacementStatus]] \
                box [box [$inst getBBox]]]
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cell_area [expr {$cell_area + [area $master]}]
        }
        if {[$master findMTerm SCD] ne "NULL" && [$master getType] eq "CORE"} {
            incr scan_flops
        }
    }

    set blockages {}
    foreach blockage [$block getBlockages] {
        lappend blockages [box [$blockage getBBox]]
    }

    set pins {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        set layer ""
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend boxes [box $shape]
                set layer [[$shape getTechLayer] getName]
            }
        }
        lappend pins [json::write object name [json::write string [$bterm getName]] \
            layer [json::write string $layer] boxes [json::write array {*}$boxes]]
    }

    # trace each chain from its scan input to a scan output
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in\[*\]} [$bterm getName]]} continue
        set length 0
        set ends {}
        set next [scan_loads [$bterm getNet]]
        set seen [dict create]
        while {[llength $next] == 1 && ![dict exists $seen [lindex $next 0]]} {
            set flop [lindex $next 0]
            dict set seen $flop 1
            incr length
            set q [[$flop findITerm Q] getNet]
            set ends [port_loads $q]
            set next [scan_loads $q]
        }
        lappend chains [json::write object scan_in [json::write string [$bterm getName]] \
            flops $length branches [llength $next] \
            scan_out [json::write array {*}[lmap name $ends {json::write string $name}]]]
    }

    set rows 0
    foreach row [$block getRows] {
        incr rows
    }
    set result [json::write object \
        die [box $die] core [box $core] cell_area $cell_area macro_area $macro_area \
        scan_flops $scan_flops rows $rows \
        macros [json::write array {*}$macros] blockages [json::write array {*}$blockages] \
        pins [json::write array {*}$pins] chains [json::write array {*}$chains]]
    return $result
}

set out [open $::env(FACTS_OUT) w]
puts $out [design_facts $::env(FACTS_ODB)]
close $out
puts "floorplan_facts: written"
