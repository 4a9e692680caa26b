# Check of the hand-off views

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "views: FAIL $message"
}

# Clock-to-output delays of a timing model's text: a dict from {pin clock} to the rise delay at the smallest load of
# each output pin's rising_edge arcs. An output arc that does not parse is a failure.
proc clock_to_output {text name} {
    set arcs [dict create]
    set starts [regexp -all -indices -inline {\n *pin\("[^"]+"\) \{} $text]
    lappend starts [list [string length $text] [string length $text]]
    foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
        set section [string range $text [lindex $start 0] [expr {[lindex $next 0] - 1}]]
        regexp {pin\("([^"]+)"\)} $section -> pin
        if {![regexp {\n *direction : output;} $section]} {
            continue
        }
        set count [regexp -all {timing_type : rising_edge;} $section]
        set found [regexp -all -inline \
            {related_pin : "([^"]+)";\s*timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\("([-0-9.]+),} \
            $section]
        if {[llength $found] != 3 * $count} {
            fail "$name pin $pin has $count rising_edge arcs, [expr {[llength $found] / 3}] of them with a readable cell_rise table"
        }
        foreach {all clock delay} $found {
            dict set arcs [list $pin $clock] $delay
        }
    }
    return $arcs
}

foreach name {VIEWS_ODB VIEWS_DIR VIEWS_CORNERS VIEWS_MODES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: FAIL $name is not set"
        exit 1
    }
}
set odb [file normalize $::env(VIEWS_ODB)]
set dir [file normalize $::env(VIEWS_DIR)]
set corners $::env(VIEWS_CORNERS)
set modes $::env(VIEWS_MODES)

# parts to check, all by default
set all_parts {views abstract layout netlist models}
set parts $all_parts
if {[info exists ::env(VIEWS_PARTS)] && $::env(VIEWS_PARTS) ne ""} {
    set parts $::env(VIEWS_PARTS)
}
foreach part $parts {
    if {$part ni $all_parts} {
        puts "views: FAIL VIEWS_PARTS names $part, not one of [join $all_parts {, }]"
        exit 1
    }
}

set start [clock seconds]

# every view present and not empty, and nothing else
# The kit's extraction rules have one process corner, so one SPEF goes with every Liberty corner.
if {"views" in $parts} {
    set views {ddm.gds ddm.lef ddm.v ddm_pg.v ddm.spef}
    foreach mode $modes {
        lappend views ddm_$mode.sdc
    }
    foreach corner $corners {
        lappend views ddm_$corner.lib
    }
    foreach view $views {
        if {![file exists $dir/$view] || [file size $dir/$view] == 0} {
            fail "$dir/$view is missing or empty"
        }
    }
    foreach file [glob -nocomplain -types f -directory $dir *] {
        if {[file tail $file] ni $views} {
            fail "$dir holds [file tail $file], which is no hand-off view"
        }
    }
    puts "views: [llength $views] views listed for modes [join $modes {, }] and corners [join $corners {, }]"
    if {[llength $failures]} {
        exit 1
    }
}

# the block's ports from the database
read_db $odb
set block [ord::get_db_block]
set ports [dict create]
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [list [$bterm getSigType] [$bterm getIoType]]
}
puts "views: $odb has [dict size $ports] ports"

# read the abstract back
if {"abstract" in $parts} {
    read_lef $dir/ddm.lef
    set master [[ord::get_db] findMaster ddm]
    if {$master eq "NULL"} {
        puts "views: FAIL $dir/ddm.lef has no macro ddm"
        exit 1
    }
    set die [$block getDieArea]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$width != [$die dx] || $height != [$die dy]} {
        fail "ddm.lef is $width by $height, the die $die [$die dx] by [$die dy]"
    }

    # abstract pins: the block's ports, signal pins on the edge
    set pins {}
    set edges [dict create west 0 east 0 south 0 north 0]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        lappend pins $name
        if {![dict exists $ports $name]} {
            fail "ddm.lef has pin $name, which is no port of the block"
            continue
        }
        lassign [dict get $ports $name] type direction
        if {[$mterm getSigType] ne $type || [$mterm getIoType] ne $direction} {
            fail "ddm.lef pin $name is [$mterm getSigType] [$mterm getIoType], the port $type $direction"
        }
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                if {$type ne "SIGNAL"} continue
                set side [expr {
                    [$box xMin] == 0 ? "west" :
                    [$box xMax] == $width ? "east" :
                    [$box yMin] == 0 ? "south" :
                    [$box yMax] == $height ? "north" : ""}]
                if {$side eq ""} {
                    fail "ddm.lef pin $name has a shape at ([$box xMin], [$box yMin]) off the block edge"
                } else {
                    dict incr edges $side
                }
            }
        }
        if {!$shapes} {
            fail "ddm.lef pin $name has no shape"
        }
    }
    foreach name [dict keys $ports] {
        if {$name ni $pins} {
            fail "ddm.lef has no pin $name"
        }
    }
    puts "views: ddm.lef [expr {$width / 1000.0}] by [expr {$height / 1000.0}] um, [llength $pins] pins, signal shapes on the edges: [join [lmap {side count} $edges {string cat "$side $count"}] {, }]"

    # antenna figures: metal area on the pin's layer where the port's net is wired, a gate area that OpenROAD reads
    # where an input drives a cell input other than a diode, and a diffusion area on every output
    set handle [open $dir/ddm.lef]
    set lef_text [read $handle]
    close $handle
    set counts [dict create metal 0 gate 0 diff 0]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$bterm getNet]
        set first [string first "  PIN $name\n" $lef_text]
        set last [string first "  END $name\n" $lef_text $first]
        if {$first < 0 || $last < 0} {
            fail "ddm.lef has no PIN section for $name"
            continue
        }
        set section [string range $lef_text $first $last]
        set pin_layer ""
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$pin_layer eq ""} {
                    set pin_layer [[$box getTechLayer] getName]
                }
            }
        }
        if {[$net getWire] ne "NULL"} {
            if {[regexp "ANTENNAPARTIALMETALAREA (\\S+) LAYER $pin_layer ;" $section -> area] && $area > 0} {
                dict incr counts metal
            } else {
                fail "ddm.lef pin $name has no metal area on its layer $pin_layer, though the block wires its net"
            }
        }
        set gates 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getMaster] ne "NULL" &&
                [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr gates
            }
        }
        if {[$bterm getIoType] eq "INPUT" && $gates} {
            if {[$mterm hasDefaultAntennaModel] && [regexp {ANTENNAGATEAREA (\S+) } $section -> area] && $area > 0} {
                dict incr counts gate
            } else {
                fail "ddm.lef pin $name has no gate area, though it drives $gates cell inputs"
            }
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            if {[regexp {ANTENNADIFFAREA (\S+) } $section -> area] && $area > 0} {
                dict incr counts diff
            } else {
                fail "ddm.lef output pin $name has no diffusion area"
            }
        }
    }
    puts "views: ddm.lef antenna figures: metal area on [dict get $counts metal] pins, gate area on [dict get $counts gate] inputs,\
        diffusion area on [dict get $counts diff] outputs"

    # abstract layers: obstructions on the routing layers, supply pins on TopMetal2
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height && $layer ni $blocked} {
            lappend blocked $layer
        }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        if {$layer ni $blocked} {
            fail "ddm.lef has no obstruction over the whole block on $layer"
        }
    }
    puts "views: ddm.lef obstructs the whole block on [join $blocked {, }]"
    foreach supply {VDD VSS} {
        set mterm [$master findMTerm $supply]
        if {$mterm eq "NULL"} {
            fail "ddm.lef has no supply pin $supply"
            continue
        }
        set layers {}
        set stripes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
                if {[$box xMin] == 0 && [$box xMax] == $width} {
                    lappend stripes [$box yMin]
                }
            }
        }
        if {$layers ne "TopMetal2"} {
            fail "ddm.lef pin $supply is on [join $layers {, }], not on TopMetal2 alone"
        }
        set stripes [lsort -integer -unique $stripes]
        if {[llength $stripes] < 2} {
            fail "ddm.lef pin $supply has [llength $stripes] stripes across the block"
            continue
        }
        set pitches [lsort -unique [lmap low [lrange $stripes 0 end-1] high [lrange $stripes 1 end] {expr {$high - $low}}]]
        puts "views: ddm.lef $supply [llength $stripes] TopMetal2 stripes across the block, the first at y [expr {[lindex $stripes 0] / 1000.0}] um, [join [lmap pitch $pitches {expr {$pitch / 1000.0}}] {, }] um apart"
    }

    # top layers: obstructions on the block's own shapes only, clear of the pins
    # The shapes are drawn from the supply wires, their vias and the block's obstructions. A signal wire or a cell shape
    # on these layers is not drawn, so one found fails the check rather than passing it.
    set top_layers {TopMetal1 TopMetal2}
    set real [dict create TopMetal1 {} TopMetal2 {}]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in $top_layers} {
                        dict lappend real $layer [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in $top_layers} {
                        dict lappend real [[$shape getTechLayer] getName] [odb::newSetFromRect [expr {$x + [$shape xMin]}] \
                            [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                    }
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] in $top_layers} {
            dict lappend real [[$box getTechLayer] getName] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # no cell or signal wire on the top layers
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    dict for {name count} $masters {
        set cell [[ord::get_db] findMaster $name]
        set boxes [$cell getObstructions]
        foreach mterm [$cell getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $top_layers} {
                fail "$count instances of $name have shapes on [[$box getTechLayer] getName], which the obstruction check does not draw"
                break
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    set wired [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
                set layer [$decoder getLayer]
            } else {
                continue
            }
            if {[$layer getName] in $top_layers} {
                dict lappend wired [$layer getName] [$net getName]
            }
        }
    }
    dict for {layer nets} $wired {
        set nets [lsort -unique $nets]
        fail "[llength $nets] signal nets are wired on $layer ([lindex $nets 0] the first), which the obstruction check does not draw"
    }

    # compare obstructions, pins and shapes layer by layer
    proc area {set} {
        set sum 0
        foreach rect [odb::getRectangles $set] {
            incr sum [expr {wide([$rect xMax] - [$rect xMin]) * ([$rect yMax] - [$rect yMin])}]
        }
        return $sum
    }
    set dbu [$block getDbUnitsPerMicron]
    set block_area [expr {wide($width) * $height}]
    foreach layer $top_layers {
        set pins [dict create]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq $layer} {
                        dict lappend pins [$mterm getName] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        dict for {name sets} $pins {
            dict set pins $name [odb::orSets $sets]
        }
        set boxes [lmap box [$master getObstructions] {
            expr {[[$box getTechLayer] getName] eq $layer ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
        }]
        foreach box $boxes {
            foreach {name pin} $pins {
                if {[area [odb::andSet [odb::newSetFromRect {*}$box] $pin]] > 0} {
                    fail "ddm.lef $layer obstruction ([join [lmap value $box {format %.11g [expr {$value / double($dbu)}]}] {, }]) overlaps pin $name"
                }
            }
        }
        set obstructed [odb::orSets [lmap box $boxes {odb::newSetFromRect {*}$box}]]
        set shapes [odb::orSets [dict get $real $layer]]
        set pinned [odb::orSets [dict values $pins]]
        set covered [area $obstructed]
        set excess [area [odb::subtractSet $obstructed $shapes]]
        set open [area [odb::subtractSet $shapes [odb::orSet $obstructed $pinned]]]
        set um2 [expr {double($dbu) * $dbu}]
        if {$excess > 0} {
            fail [format "ddm.lef %s obstructions cover %.1f um2 where the block has no %s shape, %.1f%% of the block" \
                $layer [expr {$excess / $um2}] $layer [expr {100.0 * $excess / $block_area}]]
        }
        if {$open > 0} {
            fail [format "ddm.lef leaves %.1f um2 of the block's %s shapes without obstruction or pin" [expr {$open / $um2}] $layer]
        }
        puts [format "views: ddm.lef %s %d obstructions over %.1f um2 (%.2f%% of the block), %d pin shapes, block shapes %.1f um2" \
            $layer [llength $boxes] [expr {$covered / $um2}] [expr {100.0 * $covered / $block_area}] \
            [llength [odb::getRectangles $pinned]] [expr {[area $shapes] / $um2}]]
    }
}

# layout cells: the block, and every master it places, macros among them
if {"layout" in $parts} {
    set cell_list $dir/work/ddm_gds_cells.txt
    if {![file readable $cell_list]} {
        fail "$cell_list is missing, so run scripts/check_withdrawn --gds with --cells-out first"
    } else {
        set handle [open $cell_list]
        set cells [split [string trim [read $handle]] \n]
        close $handle
        set used {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![dict exists $used $name]} {
                dict set used $name [[$inst getMaster] isBlock]
            }
        }
        set absent {}
        foreach name [concat ddm [dict keys $used]] {
            if {$name ni $cells} {
                lappend absent $name
            }
        }
        if {[llength $absent]} {
            fail "ddm.gds has no cell for [join $absent {, }]"
        }
        set macros [dict keys [dict filter $used value 1]]
        puts "views: ddm.gds holds [llength $cells] cells, with ddm and all [dict size $used] masters it places ([join $macros {, }] among them)"
    }
}

# supply netlist: every instance with supply pins, each of them connected
if {"netlist" in $parts} {
    set supplies [dict create]
    set expected [dict create]
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        set name [$cell getName]
        if {![dict exists $supplies $name]} {
            set pins {}
            foreach mterm [$cell getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend pins [$mterm getName]
                }
            }
            dict set supplies $name $pins
        }
        if {[llength [dict get $supplies $name]]} {
            dict incr expected $name
        }
    }
    set found [dict create]
    set open {}
    set instance ""
    set handle [open $dir/ddm_pg.v]
    while {[gets $handle line] >= 0} {
        if {$instance eq ""} {
            if {![regexp {^\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)$} $line -> name instance text] || ![dict exists $supplies $name]} {
                set instance ""
                continue
            }
        } else {
            append text $line
        }
        if {[string match {*);} [string trimright $line]]} {
            dict incr found $name
            foreach pin [dict get $supplies $name] {
                set port [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $pin] ? ".$pin\(" : ".\\$pin \("}]
                if {[string first $port $text] < 0} {
                    lappend open "$instance $pin"
                }
            }
            set instance ""
        }
    }
    close $handle
    set counted [tcl::mathop::+ 0 {*}[dict values [dict filter $found script {name count} {dict exists $expected $name}]]]
    set total [tcl::mathop::+ 0 {*}[dict values $expected]]
    set differing {}
    foreach name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
        set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
        if {$have != $want} {
            lappend differing "$name $have of $want"
        }
    }
    if {[llength $differing]} {
        fail "ddm_pg.v has $counted instances with supply pins, the database $total: [join $differing {, }]"
    }
    if {[llength $open]} {
        fail "ddm_pg.v leaves [llength $open] supply pins unconnected, the first [lindex $open 0]"
    }
    puts "views: ddm_pg.v has $counted instances of [dict size $found] masters with supply pins, the database $total"
}

# parasitics of the block
if {"models" in $parts} {
    set handle [open $dir/ddm.spef]
    set header [read $handle 4000]
    close $handle
    if {![regexp {\*DESIGN\s+"?ddm"?} $header]} {
        fail "ddm.spef is not the SPEF of ddm"
    }

    # read every timing model back and compare its ports
    set temperatures [dict create slow 125 fast -40 typ 25]
    set insertion [dict create]
    set outputs [dict create]
    foreach corner $corners {
        set file $dir/ddm_$corner.lib
        if {[catch {read_liberty $file} message]} {
            fail "ddm_$corner.lib does not read: $message"
            continue
        }
        set cell [get_lib_cells -quiet ddm_$corner/ddm]
        if {$cell eq ""} {
            fail "ddm_$corner.lib has no cell ddm in library ddm_$corner"
            continue
        }
        set names {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            set bits [list $port]
            if {[$port is_bus]} {
                set bits {}
                set members [$port member_iterator]
                while {[$members has_next]} {
                    lappend bits [$members next]
                }
                $members finish
            }
            foreach bit $bits {
                set name [$bit name]
                lappend names $name
                if {![dict exists $ports $name]} {
                    fail "ddm_$corner.lib has port $name, which is no port of the block"
                    continue
                }
                lassign [dict get $ports $name] type direction
                if {$type eq "SIGNAL" && [string toupper [get_property $bit direction]] ne $direction} {
                    fail "ddm_$corner.lib port $name is [get_property $bit direction], the block's $direction"
                }
            }
        }
        $iterator finish
        foreach name [dict keys $ports] {
            if {$name ni $names} {
                fail "ddm_$corner.lib has no port $name"
            }
        }

        # arcs by role, and signal ports with none
        set roles [dict create]
        set timed {}
        foreach arcs [$cell timing_arc_sets] {
            dict incr roles [$arcs role]
            lappend timed [[$arcs to] name]
            if {[$arcs from] ne "NULL"} {
                lappend timed [[$arcs from] name]
            }
        }
        set untimed {}
        dict for {name port} $ports {
            if {[lindex $port 0] eq "SIGNAL" && $name ni $timed} {
                lappend untimed $name
            }
        }
        puts "views: ddm_$corner.lib reads back, [llength $names] ports, arcs: [join [lmap {role count} $roles {string cat "$role $count"}] {, }]"
        puts "views: ddm_$corner.lib signal ports without arcs: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"

        # corner temperature and clock insertion from the text
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature] ||
            $temperature != [dict get $temperatures $corner]} {
            fail "ddm_$corner.lib is not at [dict get $temperatures $corner] C"
        }
        foreach clock {clk pclk} {
            set first [string first "pin(\"$clock\")" $text]
            set last [string first "\n    pin(" $text [expr {$first + 1}]]
            set pin_text [string range $text $first [expr {$last < 0 ? "end" : $last}]]
            if {$first < 0 ||
                ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $pin_text -> early] ||
                ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $pin_text -> late]} {
                fail "ddm_$corner.lib has no clock tree path for $clock"
                continue
            }
            dict set insertion $corner $clock $late
            puts "views: ddm_$corner.lib $clock insertion $early to $late ns (rise)"
        }

        # clock-to-output of every output arc at the table's smallest load
        set arcs [clock_to_output $text ddm_$corner.lib]
        dict set outputs $corner $arcs
        set worst {}
        dict for {arc delay} $arcs {
            if {$worst eq "" || $delay > [lindex $worst 1]} {
                set worst [list $arc $delay]
            }
        }
        if {[dict size $arcs] == 0} {
            fail "ddm_$corner.lib has no clock-to-output arc"
        } else {
            puts "views: ddm_$corner.lib [dict size $arcs] clock-to-output arcs, the longest [lindex $worst 1] ns\
                ([join [lindex $worst 0] { from }])"
        }
    }

    # A model written with several corners loaded takes the slow corner's delays, which would hide hold misses at the
    # top: every arc must be shorter at the fast corner than at the typical one, and there than at the slow one.
    set order {}
    foreach corner {fast typ slow} {
        if {[dict exists $outputs $corner]} {
            lappend order $corner
        }
    }
    foreach lower [lrange $order 0 end-1] higher [lrange $order 1 end] {
        set low [dict get $outputs $lower]
        set high [dict get $outputs $higher]
        if {[lsort [dict keys $low]] ne [lsort [dict keys $high]]} {
            fail "ddm_$lower.lib and ddm_$higher.lib have different clock-to-output arcs"
            continue
        }
        set slower {}
        dict for {arc delay} $low {
            if {$delay >= [dict get $high $arc]} {
                lappend slower "[join $arc { from }] $delay ns against [dict get $high $arc] ns"
            }
        }
        if {[llength $slower]} {
            fail "ddm_$lower.lib has [llength $slower] clock-to-output arcs no shorter than in ddm_$higher.lib, the\
                first [lindex $slower 0]"
        } else {
            puts "views: every clock-to-output arc of ddm_$lower.lib is shorter than in ddm_$higher.lib\
                ([dict size $low] arcs)"
        }
    }

    # the fast model must be faster than the slow one
    if {[dict exists $insertion slow] && [dict exists $insertion fast]} {
        foreach clock {clk pclk} {
            if {[dict exists $insertion slow $clock] && [dict exists $insertion fast $clock] &&
                [dict get $insertion fast $clock] >= [dict get $insertion slow $clock]} {
                fail "ddm_fast.lib $clock insertion [dict get $insertion fast $clock] ns is no shorter than the slow [dict get $insertion slow $clock] ns"
            }
        }
    }
}

if {[llength $failures]} {
    puts "views: [llength $failures] problems"
    exit 1
}
puts "views: PASS, checked in [expr {[clock seconds] - $start}] s"
