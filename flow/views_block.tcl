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
foreach name {VIEWS_ODB VIEWS_GDS VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb [file normalize $::env(VIEWS_ODB)]
set gds [file normalize $::env(VIEWS_GDS)]
set dir [file normalize $::env(VIEWS_DIR)]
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
write_abstract_lef -bloat_occupied_layers $dir/ddm.lef
wrote $dir/ddm.lef

# list the physical-only masters
# The antenna diodes stay in both netlists, because their pins load the routed nets and the SPEF names them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*} {
            if {[string match $pattern [$master getType]]} {
                lappend physical [$master getName]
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
puts "views: $left_out physical-only instances ([join $physical {, }]) left out of the netlists, $diodes antenna diodes kept"

# write the netlists without them
write_verilog -remove_cells $physical $dir/ddm.v
wrote $dir/ddm.v
write_verilog -include_pwr_gnd -remove_cells $physical $dir/ddm_pg.v
wrote $dir/ddm_pg.v
foreach netlist {ddm.v ddm_pg.v} {
    set handle [open $dir/$netlist]
    set text [read $handle]
    close $handle
    foreach name $physical {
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
