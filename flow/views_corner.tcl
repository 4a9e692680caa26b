# Timing model of one corner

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

# check the settings
foreach name {VIEWS_ODB VIEWS_DIR VIEWS_PLATFORM VIEWS_CONSTRAINTS VIEWS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb [file normalize $::env(VIEWS_ODB)]
set dir [file normalize $::env(VIEWS_DIR)]
set platform [file normalize $::env(VIEWS_PLATFORM)]
set constraints [file normalize $::env(VIEWS_CONSTRAINTS)]
set corner $::env(VIEWS_CORNER)

source [file join [file dirname [info script]] views_corners.tcl]
if {![dict exists $corner_suffixes $corner]} {
    fail "VIEWS_CORNER is $corner, not one of [dict keys $corner_suffixes]"
}

# check the inputs
set sdc $constraints/ddm_func.sdc
foreach file [list $odb $sdc] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}
set spef $dir/ddm.spef
set model $dir/ddm_$corner.lib
set work $dir/work/$corner
file delete -force $model $work
file mkdir $work

# read the database and this corner's Liberty files only
read_db $odb
set block [ord::get_db_block]
set libs [corner_libs $platform $corner [block_macros $block]]
foreach file $libs {
    read_liberty $file
}
puts "views: read $odb and the $corner Liberty files [join [lmap file $libs {file tail $file}] {, }]"

# The one SPEF is checked here, after the Liberty files, so that a missing corner stops first.
if {![file readable $spef]} {
    fail "$spef is missing, so run flow/views_spef.tcl first"
}

# read the parasitics and find every driver left without them
read_spef $spef
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set section ""
set floating 0
set missing {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
        set section [expr {$partially eq "" ? "whole" : "partial"}]
        continue
    }
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {$section eq "partial"} {
        lappend missing "$name (partially)"
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "can't find unannotated driver $name"
    }
    # A driver without any load, such as a clock-tree dummy load or an unused input, needs no parasitics.
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        if {[$connected next] ne $pin} {
            incr loads
        }
    }
    $connected finish
    if {$loads} {
        lappend missing $name
    } else {
        incr floating
    }
}
if {$section eq ""} {
    fail "report_parasitic_annotation printed no summary"
}
if {[llength $missing]} {
    fail "[llength $missing] drivers with loads have no parasitics in [file tail $spef], among them [lrange $missing 0 9]"
}
puts "views: every driver with a load has parasitics ($floating drivers without a load)"

# copy the functional constraints without driving cells
# write_timing_model adds the delay of the clock port's driving cell to every arc, so the model must see ideal ports.
set dropped 0
foreach file [glob -directory $constraints *.sdc] {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                fail "[file tail $file]: a set_driving_cell command continues on the next line"
            }
            puts "views: left out of the model constraints: [file tail $file]: [string trim $line]"
            incr dropped
            continue
        }
        if {![regexp {^\s*#} $line] && [string first set_driving_cell $line] >= 0} {
            fail "[file tail $file]: can't take set_driving_cell out of: $line"
        }
        lappend kept $line
    }
    set handle [open $work/[file tail $file] w]
    puts -nonewline $handle [join $kept \n]
    close $handle
}
puts "views: model constraints in $work, $dropped set_driving_cell commands left out"

# read the constraints on the built clock tree
set ::clock_tree_built 1
read_sdc $work/ddm_func.sdc
set_propagated_clock [all_clocks]
puts [format "views: %s corner, model constraints, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# write the timing model
write_timing_model -library_name ddm_$corner -cell_name ddm $model
wrote $model

puts "views: $corner corner done in [expr {[clock seconds] - $start}] s"
