# Antenna figures of the block's signal pins, for the abstract
#
# A chip's antenna check sees the block only through its abstract, so each signal pin carries what lies behind it, as
# the kit's SRAM abstracts do: the metal area of the block's own wires on the pin's net by layer
# (ANTENNAPARTIALMETALAREA), the diffusion area of the drivers and antenna diodes on it (ANTENNADIFFAREA), and the gate
# area of the inputs it drives (ANTENNAGATEAREA, model OXIDE1). Diffusion and gate areas are given on the pin's layer.
# The cells' areas come from their LEF files; the wire areas from the routed wires, each segment as its length plus the
# default extension of half a width at both ends, times the layer's width, and each patch as the layer's minimum
# area. Vias are left out.

# cell pin areas from LEF files: a dict with keys gate and diff, each a dict of MASTER/PIN to um2
proc antenna_cell_areas {files} {
    set areas [dict create gate {} diff {}]
    foreach file $files {
        set handle [open $file]
        set master ""
        set pin ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
                # a pin that gives several layers keeps its largest figure
                set kind [string tolower $kind]
                set key $master/$pin
                if {![dict exists $areas $kind $key] || [dict get $areas $kind $key] < $value} {
                    dict set areas $kind $key $value
                }
            }
        }
        close $handle
    }
    return $areas
}

# wire width on a layer, from a non-default rule where the path has one
proc antenna_width {layer rule} {
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

# metal area of a net's routed wire by layer, a dict of layer name to um2
proc antenna_wire_areas {net dbu} {
    set areas {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $areas
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set rule NULL
    set previous {}
    set points {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set rule NULL
                set previous {}
            } $odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set rule NULL
                set junction [$decoder getJunctionValue]
                if {![dict exists $points $junction]} {
                    error "net [$net getName]: junction $junction names no point"
                }
                set previous [dict get $points $junction]
            } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                dict set points [$decoder getJunctionId] $point
                if {[llength $previous] == 2 && $point ne $previous} {
                    lassign $previous x1 y1
                    lassign $point x2 y2
                    set width [antenna_width $layer $rule]
                    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                    dict incr areas [$layer getName] [expr {($length + $width) * wide($width)}]
                }
                set previous $point
            } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                dict set points [$decoder getJunctionId] $previous
                set layer [$decoder getLayer]
            } $odb::dbWireDecoder_RECT {
                # The bindings do not return a patch's rectangle. The router patches a shape up to the layer's
                # minimum area, so each patch counts as that area, which bounds it from above.
                dict incr areas [$layer getName] [expr {round([$layer getArea] * $dbu * $dbu)}]
            } $odb::dbWireDecoder_RULE {
                # a non-default rule, such as the clock roots' wider wires, holds for the rest of the path
                set rule [[$decoder getRule] getNonDefaultRule]
            } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
            } default {
                error "net [$net getName]: wire opcode $op is not read"
            }
    }
    set result {}
    dict for {name area} $areas {
        dict set result $name [expr {double($area) / $dbu / $dbu}]
    }
    return $result
}

# LEF statements for each signal pin of the block: a dict of pin name to lines
proc antenna_statements {block lef_files} {
    set dbu [$block getDbUnitsPerMicron]
    set cells [antenna_cell_areas $lef_files]
    set statements {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        # the pin's layer, from its first shape
        set pin_layer ""
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {$pin_layer eq "" && [$box getTechLayer] ne "NULL"} {
                    set pin_layer [[$box getTechLayer] getName]
                }
            }
        }
        if {$pin_layer eq ""} {
            error "pin [$bterm getName] has no shape"
        }
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $cells gate $key]} {
                set gate [expr {$gate + [dict get $cells gate $key]}]
            }
            if {[dict exists $cells diff $key]} {
                set diff [expr {$diff + [dict get $cells diff $key]}]
            }
        }
        set lines {}
        dict for {layer area} [antenna_wire_areas $net $dbu] {
            lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
        }
        if {$diff > 0} {
            lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
        }
        if {$gate > 0} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;"
            lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
        }
        dict set statements [$bterm getName] $lines
    }
    return $statements
}

# insert the statements after each signal pin's USE line in the PIN sections of an abstract's text
proc antenna_insert {text statements} {
    set done 0
    dict for {pin lines} $statements {
        if {![llength $lines]} {
            continue
        }
        set marker "  PIN $pin\n    DIRECTION "
        set first [string first $marker $text]
        if {$first < 0} {
            error "the abstract has no PIN $pin"
        }
        set use [string first "    USE SIGNAL ;\n" $text $first]
        set end [string first "  END $pin\n" $text $first]
        if {$use < 0 || $use > $end} {
            error "the abstract's PIN $pin has no USE SIGNAL line"
        }
        set at [expr {$use + [string length "    USE SIGNAL ;\n"]}]
        set text "[string range $text 0 [expr {$at - 1}]][join $lines \n]\n[string range $text $at end]"
        incr done
    }
    return [list $text $done]
}
