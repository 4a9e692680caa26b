# Block views for hand-off

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

proc wrote {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    puts "views: wrote $path ([file size $path] bytes)"
}

set start [clock seconds]

# check the settings and inputs
foreach name {VIEWS_ODB VIEWS_GDS VIEWS_DIR VIEWS_PLATFORM} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb [file normalize $::env(VIEWS_ODB)]
set gds [file normalize $::env(VIEWS_GDS)]
set dir [file normalize $::env(VIEWS_DIR)]
set platform [file normalize $::env(VIEWS_PLATFORM)]
foreach file [list $odb $gds] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
file mkdir $dir
foreach view {ddm.lef ddm.v ddm_pg.v ddm.gds} {
    file delete -force $dir/$view
}

# read the database
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne "ddm"} {
    fail "$odb holds block [$block getName], not ddm"
}
puts "views: read $odb, [llength [$block getBTerms]] ports, [llength [$block getInsts]] instances"

# write the abstract
# Rewrite the top layers from the exact abstract, because write_abstract_lef bloats either every occupied layer or none.
file mkdir $dir/work
write_abstract_lef -bloat_occupied_layers $dir/work/ddm_bloated.lef
write_abstract_lef -bloat_factor 0 $dir/work/ddm_exact.lef

# read the OBS sections of both, by layer
proc obstructions {path {wanted {}}} {
    set handle [open $path]
    fconfigure $handle -encoding iso8859-1
    set text [read $handle]
    close $handle
    set first [string first "\n  OBS\n" $text]
    set last [string first "\n  END\n" $text [expr {$first + 1}]]
    if {$first < 0 || $last < 0} {
        fail "$path has no OBS section"
    }
    set layers [dict create]
    set start [string first "\n    LAYER " $text $first]
    while {$start >= 0 && $start < $last} {
        set next [string first "\n    LAYER " $text [expr {$start + 1}]]
        set end [expr {$next >= 0 && $next < $last ? $next : $last}]
        set line_end [string first "\n" $text [expr {$start + 1}]]
        if {![regexp {^\s+LAYER (\S+) ;$} [string range $text [expr {$start + 1}] [expr {$line_end - 1}]] -> layer]} {
            fail "$path has an OBS line it does not parse at byte $start"
        }
        if {$wanted eq "" || $layer in $wanted} {
            dict append layers $layer [string range $text [expr {$line_end + 1}] $end]
        }
        set start $next
    }
    return [list [string range $text 0 [expr {$first - 1}]] $layers [string range $text [expr {$last + 7}] end]]
}
lassign [obstructions $dir/work/ddm_bloated.lef] head bloated tail
lassign [obstructions $dir/work/ddm_exact.lef {TopMetal1 TopMetal2}] - exact -
file delete $dir/work/ddm_exact.lef

# top layers: the block's own shapes, less the supply pins
# TopMetal1 and TopMetal2 have one spacing value each (1.64 and 2.0 um) and no wide-metal rule, so a router keeps
# legal spacing from the exact shapes and the obstructions need no halo.
set dbu [$block getDbUnitsPerMicron]
set top_layers {TopMetal1 TopMetal2}
set obs {}
foreach layer $top_layers {
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                    lappend pins [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set shapes {}
    if {[dict exists $exact $layer]} {
        foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [dict get $exact $layer]] {
            lappend shapes [odb::newSetFromRect {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
        }
    }
    set rects [odb::getRectangles [odb::subtractSet [odb::orSets $shapes] [odb::orSets $pins]]]
    set body ""
    foreach rect $rects {
        append body "     RECT  [join [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
            format %.11g [expr {double($value) / $dbu}]}]] ;\n"
    }
    if {$body ne ""} {
        lappend obs $layer $body
    }
    puts "views: ddm.lef $layer: [llength $shapes] shapes in the block, [llength $pins] pin shapes, [llength $rects] obstructions\
        in place of [expr {[dict exists $bloated $layer] ? {the whole block} : {none}}]"
}

# rewrite the abstract with them
set text $head
append text "\n  OBS\n"
dict for {layer body} $bloated {
    if {$layer ni $top_layers} {
        append text "    LAYER $layer ;\n$body"
    }
}
foreach {layer body} $obs {
    append text "    LAYER $layer ;\n$body"
}
append text "  END\n$tail"

# antenna figures of the signal pins (flow/views_antenna.tcl)
source [file join [file dirname [info script]] views_antenna.tcl]
set lef_files [lsort [glob -nocomplain -directory $platform/lef *.lef]]
if {![llength $lef_files]} {
    fail "$platform/lef holds no LEF file"
}
if {[catch {antenna_insert $text [antenna_statements $block $lef_files]} result]} {
    fail "antenna figures: $result"
}
lassign $result text pins
puts "views: ddm.lef antenna figures on $pins signal pins, from [llength $lef_files] LEF files"
set handle [open $dir/ddm.lef w]
puts -nonewline $handle $text
close $handle
wrote $dir/ddm.lef

# list the physical-only masters
# The antenna diodes stay in both netlists, because their pins load the routed nets and the SPEF names them. The
# supply netlist serves LVS, so it keeps every instance with supply pins, the fill and decap cells among them.
set physical {}
set unpowered {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*} {
            if {[string match $pattern [$master getType]]} {
                lappend physical [$master getName]
                set supplies [lsearch -all -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
                if {![llength $supplies]} {
                    lappend unpowered [$master getName]
                }
                break
            }
        }
    }
}
set left_out 0
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
        incr left_out
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        incr diodes
    }
}
puts "views: $left_out physical-only instances ([join $physical {, }]) left out of ddm.v, $diodes antenna diodes kept"
puts "views: ddm_pg.v leaves out [expr {[llength $unpowered] ? [join $unpowered {, }] : {no master}}]"

# write the netlists
write_verilog -remove_cells $physical $dir/ddm.v
wrote $dir/ddm.v
write_verilog -include_pwr_gnd -remove_cells $unpowered $dir/ddm_pg.v
wrote $dir/ddm_pg.v
foreach {netlist removed} [list ddm.v $physical ddm_pg.v $unpowered] {
    set handle [open $dir/$netlist]
    set text [read $handle]
    close $handle
    foreach name $removed {
        if {[string first "$name " $text] >= 0} {
            fail "$netlist still instantiates $name"
        }
    }
}

# copy the layout
file copy $gds $dir/ddm.gds
set handle [open $dir/ddm.gds rb]
binary scan [read $handle 4] H8 header
close $handle
# Every GDSII stream begins with a HEADER record of six bytes (length 0006, type 0002).
if {$header ne "00060002"} {
    fail "$gds is no GDSII stream (starts with $header)"
}
wrote $dir/ddm.gds

puts "views: block views done in [expr {[clock seconds] - $start}] s"
