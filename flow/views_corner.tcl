# Parasitics and timing model of one corner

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
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] ? $::env(VIEWS_ESTIMATE) : 0}]
if {$estimate eq ""} {
    set estimate 0
}
if {$estimate ni {0 1}} {
    fail "VIEWS_ESTIMATE is $estimate, not 0 or 1"
}

# Liberty suffixes of the cells and of the macros
# The SRAM macros are characterized at -55 C in the fast corner and the cells at -40 C.
set suffixes [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C} \
    typ {typ_1p20V_25C typ_1p20V_25C}]
if {![dict exists $suffixes $corner]} {
    fail "VIEWS_CORNER is $corner, not one of [dict keys $suffixes]"
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix

# check the inputs
set rules $platform/rcx_patterns.rules
set sdc $constraints/ddm_func.sdc
set estimated $dir/work/ddm_estimate.spef
set inputs [list $odb $sdc [expr {$estimate ? $estimated : $rules}]]
foreach file $inputs {
    if {![file readable $file]} {
        fail "$file is missing[expr {$file eq $estimated ? ", so run flow/views_estimate.tcl first" : ""}]"
    }
}
set spef $dir/ddm_$corner.spef
set model $dir/ddm_$corner.lib
set work $dir/work/$corner
file delete -force $spef $model $work
file mkdir $work

# read the database and this corner's Liberty files only
read_db $odb
set block [ord::get_db_block]
set libs [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set file $platform/lib/[$master getName]_$macro_suffix.lib
        if {$file ni $libs} {
            lappend libs $file
        }
    }
}
foreach file $libs {
    if {![file readable $file]} {
        fail "no $corner Liberty view: $file is missing"
    }
}
foreach file $libs {
    read_liberty $file
}
puts "views: read $odb and the $corner Liberty files [join [lmap file $libs {file tail $file}] {, }]"

# Run the rest in the work folder, because OpenRCX can leave files in the current folder.
cd $work

# count the routed signal nets
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
puts "views: $routed_nets of $signal_nets signal nets have routing"

# extract the parasitics
if {$estimate} {
    puts "views: WARNING VIEWS_ESTIMATE=1, so [file tail $spef] holds the placement estimates of views_estimate.tcl and is no hand-off view"
    file copy $estimated $spef
} else {
    if {$routed_nets == 0} {
        fail "$odb has no routed signal nets, so OpenRCX has nothing to extract"
    }
    # The rules file holds a single process corner, index 0.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
wrote $spef
if {[catch {exec grep -c {^\*D_NET} $spef} spef_nets]} {
    fail "$spef holds no net"
}
puts "views: [file tail $spef] holds $spef_nets nets"

# read the parasitics back and find every driver left without them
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
puts [format "views: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# write the timing model
write_timing_model -library_name ddm_$corner -cell_name ddm $model
wrote $model

puts "views: $corner corner done in [expr {[clock seconds] - $start}] s"
