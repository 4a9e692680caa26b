# Check of the hand-off views

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "views: FAIL $message"
}

foreach name {VIEWS_ODB VIEWS_DIR VIEWS_CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: FAIL $name is not set"
        exit 1
    }
}
set odb [file normalize $::env(VIEWS_ODB)]
set dir [file normalize $::env(VIEWS_DIR)]
set corners $::env(VIEWS_CORNERS)
set start [clock seconds]

# every view present and not empty, and nothing else
# The kit's extraction rules have one process corner, so one SPEF goes with every Liberty corner.
set views {ddm.gds ddm.lef ddm.v ddm_pg.v ddm.spef ddm_func.sdc ddm_shift.sdc}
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
puts "views: [llength $views] views listed for corners [join $corners {, }]"
if {[llength $failures]} {
    exit 1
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

# layout cells: the block, and every master it places, macros among them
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

# parasitics of the block
set handle [open $dir/ddm.spef]
set header [read $handle 4000]
close $handle
if {![regexp {\*DESIGN\s+"?ddm"?} $header]} {
    fail "ddm.spef is not the SPEF of ddm"
}

# read every timing model back and compare its ports
set temperatures [dict create slow 125 fast -40 typ 25]
set insertion [dict create]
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

if {[llength $failures]} {
    puts "views: [llength $failures] problems"
    exit 1
}
puts "views: PASS, checked in [expr {[clock seconds] - $start}] s"
