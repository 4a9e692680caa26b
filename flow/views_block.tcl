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
foreach name {VIEWS_ODB VIEWS_GDS VIEWS_DIR VIEWS_CONSTRAINTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb [file normalize $::env(VIEWS_ODB)]
set gds [file normalize $::env(VIEWS_GDS)]
set dir [file normalize $::env(VIEWS_DIR)]
set constraints [file normalize $::env(VIEWS_CONSTRAINTS)]
set modes {ddm_func.sdc ddm_shift.sdc}
foreach file [concat [list $odb $gds] [lmap mode $modes {file join $constraints $mode}]] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
file mkdir $dir
foreach view {ddm.lef ddm.v ddm_pg.v ddm.gds ddm_func.sdc ddm_shift.sdc ddm_ports.sdc} {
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
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
            if {[string match $pattern [$master getType]]} {
                lappend physical [$master getName]
                break
            }
        }
    }
}
set left_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr left_out
    }
}
puts "views: $left_out physical-only instances ([join $physical {, }]) left out of the netlists"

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

# copy the mode constraints and the files they source from their own folder
set copies $modes
foreach mode $modes {
    set handle [open [file join $constraints $mode]]
    set text [read $handle]
    close $handle
    foreach {- name} [regexp -all -inline -line {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
        if {$name ni $copies} {
            lappend copies $name
        }
    }
    foreach {- path} [regexp -all -inline -line {^\s*source\s+(/\S+)} $text] {
        puts "views: note $mode sources $path, which is not copied"
    }
}
foreach name $copies {
    if {![file readable [file join $constraints $name]]} {
        fail "[file join $constraints $name] is missing"
    }
    file copy [file join $constraints $name] $dir/$name
    wrote $dir/$name
}

puts "views: block views done in [expr {[clock seconds] - $start}] s"
